032: FIT_LEAD range on records as the hit ports deliver them
============================================================

Run 030 measured the range of ``FIT_LEAD`` with the reference model's pulse crossings, which keep
every crossing of a pulse. A hit port carries one crossing of a channel at an ``acq_clk`` edge, so
of a channel's crossings that fall in one cycle the block sees the first only (interface, "Ports"
and "Events"). On a fast rise the rising crossings of thresholds 1 to 3 fall in the cycle of the
first crossing and never reach the block. An example with the template of rise 6 ns and decay
25 ns and a pulse of 11,000 starting at fine code 0 gives the record threshold 0 rising at offset
0, threshold 3 falling at 174, threshold 2 falling at 215, threshold 1 falling at 270 and threshold
0 falling at 358 codes. On it the model's integer fit gives ``t0`` = 15 (15/16 code) at
``FIT_LEAD`` 3, 7 and 11 and -5 at 0, 1, 2, 4, 5, 6, 8 to 10 and 12, and the least-squares start
of the record is -0.288 code, so leads 3, 7 and 11 land 1.23 codes off where the specification
said "within one code". This run measures the range again on records as the ports deliver them.

``make fit-lead-range`` runs ``scripts/fit_lead/fit_lead_range.sv`` on the reference model alone
(no RTL, no bench, no flow), 18 s on one thread. For each of eight templates and each ``FIT_LEAD``
from 0 to 20 it fits the same 1,200 pulses (seed 1) with starts of 2 to 30 codes and the default
levels. Each record keeps, of the pulse's crossings in time order (rising 0 to 3, falling 3 to 0),
the first in each ``acq_clk`` cycle of 32 codes. The integer fit (``fit_channel``, bit-exact to the
lane) is compared with the least-squares start of the same record: the smallest residual, amplitude
eliminated, over starts from 64 codes before the first crossing to 1 code after it in steps of 1/64
code. The heights come in two bands: 2,800 to 16,000, which crosses all four levels, and 300 to
2,800, which crosses fewer. Commit of the run: the one that adds this record.

Pulses more than one code off, of 1,200
---------------------------------------

::

  lead                                        0    1    2    3    4    5    6    7    8    9   10   11   12   13   14   15   16   17   18   19   20
  rise 1.0 decay 40.0 heights 2800-16000      0    0  811 1082    0    0  811 1082  148  204  817 1088 1185 1187 1187 1188 1200 1200 1200 1200 1200
  rise 1.0 decay 40.0 heights 300-2800        0    0    0   73    0    0    0   73   45   48   45  121 1136 1146 1143 1137 1200 1200 1200 1200 1200
  rise 2.0 decay 30.0 heights 2800-16000      0    0  595  943    0    0  595  943    0    0  595  943    0    0  595  945 1132 1134 1200 1200 1200
  rise 2.0 decay 30.0 heights 300-2800        0    0    0    0    0    0    0    0    0    0    0    0    0    0    0    0  958  912 1127 1186 1200
  rise 2.0 decay 40.0 heights 2800-16000      0    0  579  929    0    0  579  929    0    0  579  929  234  239  579  931 1189 1189 1200 1200 1200
  rise 2.0 decay 40.0 heights 300-2800        0    0    0    0    0    0    0    0    0    0    0    0    0    0    0    0 1120 1125 1200 1200 1200
  rise 4.0 decay 40.0 heights 2800-16000      0    0   82  641    0    0   82  641    0    0   82  641    0    0   82  652    1    7 1199 1200 1200
  rise 4.0 decay 40.0 heights 300-2800        1    0    0    0    0    0    0    0    0    0    0    0    0    0    0    0  359   51   82  664  908
  rise 6.0 decay 25.0 heights 2800-16000      0    0    0  520    0    0    0  520    0    0    0  520    0    0    0  536    3    4 1152 1200 1200
  rise 6.0 decay 25.0 heights 300-2800       16    3    0    0    0    6    3    5    5    3    3    0    0    2    2    5   13    1    0  550  799
  rise 6.0 decay 40.0 heights 2800-16000      2    2    2  413    2    2    2  413    2    2    2  413    2    2    2  435    1   10 1117 1200 1200
  rise 6.0 decay 40.0 heights 300-2800       26   21   19   18   18    0    0    0    0    0    0    0    0    0    0    0    2    0    0  438  748
  rise 8.0 decay 25.0 heights 2800-16000      0    0    0  334    0    0    0  334    0    0    0  334    0    0    0  359    0    4 1075 1200 1200
  rise 8.0 decay 25.0 heights 300-2800       37   20   19   16   15    6    5    6    7    5    7    7    7    5    7    7    7    7    7  365  673
  rise 8.0 decay 40.0 heights 2800-16000      0    0    0  226    0    0    0  226    0    0    0  226    0    0    0  248    2    4 1024 1200 1200
  rise 8.0 decay 40.0 heights 300-2800       46   40   33   27   25   30   33   33   33   34   33   34   34   33   34   33   34   34   34  270  624

Reading
-------

* ``FIT_LEAD`` 0, 1, 4 and 5 miss 2 of the 9,600 pulses of full height, both on the template of
  rise 6 ns and decay 40 ns and at most 1.5 codes off; leads 2, 6, 8 to 10 and 12 to 14 also miss 2
  on that template.
* Leads of 3 modulo 4 miss by 1.2 codes on average (worst 1.297 up to lead 11, 1.547 at lead 15) in
  19 to 45% of the pulses with rises of 6 and 8 ns; the iterations of such a pulse were not
  traced. Leads of 2 modulo 4 miss in 6.8% of the pulses with a 4 ns rise and about half of
  those with 1 and 2 ns.
* The shares repeat with a period of four codes, one table bin, up to lead 11 for rises of 2 to
  8 ns. Leads 8 and 9 miss on the 1 ns rise (148 and 204), 12 and 13 also on the 2 ns rise with a
  40 ns decay (234 and 239), and from 18 nearly every pulse of full height misses.
* At the lower heights, leads 0, 1, 4 and 5 miss up to 46 of 1,200 pulses (3.8%) on the rises of 6
  and 8 ns, by up to 10.3 codes. On the 8 ns rise with the 40 ns decay the worst error falls by
  one code a lead (10.281 at lead 0 to 5.281 at lead 5), as for a fit that stays at its start.

Reference and pulse count
-------------------------

The first form of this run compared with ``fit_channel_real`` as run 030 did, on 400 pulses. That
fit starts where the lane starts, and on these records it settled from leads of 2 and 3 modulo 4
on minima up to 199 codes from the integer fit (rise 4 ns, lead 2), so the counts measured the
reference as much as the lane. A throw-away program over 400 pulses of full height for each of
run 030's six templates (seed 1) found the least-squares start within 1.5 codes of the true pulse
start on every pulse, and within 0.05 code of ``fit_channel_real`` from lead 0 on all but 15 of
2,400. With 400 pulses, seeds 2 and 3 gave one or two misses at each of leads 0, 1, 4, 5, 8, 9, 12
and 13 on the rises of 4, 6 and 8 ns with the 40 ns decay, which seed 1 did not; the run takes
1,200 pulses so that such rare misses show.

What changed
------------

The specification ("Fit lane") gives the shares of pulses more than one code off by lead and rise
on records as the ports deliver them, and the interface's ``FIT_LEAD`` row names 0, 1, 4 and 5 for
templates with a rise time constant of 1 to 8 ns (decay 25 to 40 ns). The model notes say that the
comparison of ``fit_channel`` with ``fit_channel_real`` there holds every crossing. The design is
unchanged. Not run: other levels, decays outside 25 to 40 ns, several channels on one port (which
can move a crossing to a later cycle), and the lane's RTL (bit-exact to the model by
``test=fit_accuracy``). The first part of ``test=fit_accuracy``, the model against itself, still
uses records with every crossing.
