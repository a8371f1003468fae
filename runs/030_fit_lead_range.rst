030: FIT_LEAD range of the fit lane
===================================

The specification claimed that a start up to 16 codes early still converges within the four
iterations. A counterexample showed otherwise: on a 1 ns rise with a 40 ns decay the fit stays at
its start from ``FIT_LEAD`` 8, because the floor of the sum normalization gives ``V' <= 0`` and the
step is then 0. This run measures the range in which the lane's arithmetic does converge.

``make fit-lead-range`` runs ``scripts/fit_lead/fit_lead_range.sv`` on the reference model alone
(no RTL, no bench). For each of six templates and each ``FIT_LEAD`` from 0 to 20 it fits 400
pulses with random starts (2 to 30 codes) and heights, with the default levels, and counts the
pulses whose integer fit (``fit_channel``, bit-exact to the lane) lands more than one code from the
floating-point fit (``fit_channel_real``, Gauss-Newton to convergence from the same start). The
heights come in two bands: 2,800 to 16,000, which crosses all four levels as ``test=fit_accuracy``
does, and 300 to 2,800, which crosses fewer. Commit of the run: the one that adds this record.

Pulses more than one code off, of 400
-------------------------------------

::

  lead                                       0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16  17  18  19  20
  rise 1.0 decay 40.0 heights 2800-16000     0  11 252  37   0  11 252  37 263 270 343 370 400 400 400 400 400 400 400 400 400
  rise 1.0 decay 40.0 heights 300-2800       0   0   0   0   0   0   0   0  48  66  93 172 393 387 386 362 400 400 400 400 400
  rise 2.0 decay 30.0 heights 2800-16000     0   0 155  10   0   0 155  10   0   0 155  10 222 250 259 282 400 400 400 400 400
  rise 2.0 decay 30.0 heights 300-2800       0   0   0   0   0   0   0   0   0   0   0   0   0   0   0   0 360 352 384 395 400
  rise 2.0 decay 40.0 heights 2800-16000     0   0 145   6   0   0 145   6   0   0 145   6 296 282 220 310 400 400 400 400 400
  rise 2.0 decay 40.0 heights 300-2800       0   0   0   0   0   0   0   0   0   0   0   0   0   0   0   0 400 400 400 400 400
  rise 4.0 decay 40.0 heights 2800-16000     0   0   8   0   0   0   8   0   0   0   8   0 136 145  95 216 166 216 392 400 400
  rise 4.0 decay 40.0 heights 300-2800       0   0   0   0   0   0   0   0   0   0   0   0   0   0   0   0  89  19  31 223 310
  rise 6.0 decay 25.0 heights 2800-16000     0   0   0   0   0   0   0   0   0   0   0   0   0   0  44 229   5  45 382 400 400
  rise 6.0 decay 25.0 heights 300-2800      10   1   0   0   0   4   2   4   4   2   2   0   0   2   2   4  15   1   2 185 270
  rise 8.0 decay 40.0 heights 2800-16000     0   0   0   0   0   0   0   0   0   0   0   0   0   0   5 189   7  25 335 400 400
  rise 8.0 decay 40.0 heights 300-2800      16  14  13  12  11  13  13  13  13  13  13  13  13  13  13  13  13  13  13  87 210

Reading
-------

* ``FIT_LEAD`` 0 and 4 (the reset value) give no miss on any template at the full heights.
* The misses of the fast rises repeat with a period of four codes, one table bin, since the start
  is placed a whole number of codes before the first crossing and its place within a bin repeats.
  A failing 2 ns pulse at lead 2, read step by step, keeps ``t0`` at its start through all four
  iterations: ``V' <= 0`` and every step is 0.
* Rises of 6 and 8 ns converge from every lead up to 13, and fail more and more beyond.
* At the lower heights the 8 ns template misses in 11 to 16 of 400 pulses at every lead, so these
  misses do not depend on the start. They were not examined further.

What changed
------------

The specification ("Fit lane") states the range above, that the step is 0 whenever ``V' <= 0``
after the shift, and that the Gauss-Newton form holds only while ``V'`` stays positive; the
interface's ``FIT_LEAD`` row gives the usable values. The design is unchanged. Not run: other
levels, decays outside 25 to 40 ns, and the lane's RTL (the model is bit-exact to it by
``test=fit_accuracy``, which compares the block's records with the model at lead 4).
