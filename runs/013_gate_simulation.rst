013: Gate-level simulation of the current netlists
==================================================

Gate simulation had not given a verdict before. In run 010 the bench did not build, and a later
``--only gatesim`` was stopped while its second netlist was still compiling. We ran the check to
its end on the bench of commit 41d2d90 and the flow's synthesized netlist and routed
``11_finish.def``, both built from the RTL of commit a961314:

::

    signoff run signoff/ferrite_mvt.toml -j 4 --only gatesim

    FAIL  gatesim      20 of 21 items passed, 1185 s
            fail pending/*: nothing fails under the pending row ferrite_mvt:gatesim: remove the row

All 80 runs pass: the ten runs on each netlist, from seeds 1 to 3 and from all ones. The figures
equal those of the RTL runs (``fit_cycles`` 45.33, ``wake_cycles`` 3 and 4, ``ready_cycles`` 4,
5 and 7). The only miss is the pending row, which must go. With the row removed, and with the
bench change below, the check passes with 20 of 20 items.

Where the time goes
-------------------

The runs themselves are short. The slowest is ``stop_restart`` on the routed netlist at about
10 s, against a limit of 20 minutes a run, and all 80 took 74 s on four cores. The SRAM models
print nothing, because the sign-off builds them with ``VERBOSE`` at 0.

Nearly all of the 1185 s is the C++ compile of the bench, once per netlist. The simulator puts
every task that a process calls into that process, so the bench's main ``initial`` block, which
calls all ten runs, became one function of 6.6 MB. It took about 8.5 minutes to compile at -O1,
and at four cores the second netlist's build waited for the first. A run gets its own process
in the proposed bench change, so the largest function is 1.3 MB and the pieces compile side by
side:

.. list-table::
   :header-rows: 1

   * - Step
     - One process for all runs
     - One process per run
   * - Verilator, synthesized and routed netlist
     - 62 s, 69 s
     - 53 s, 59 s
   * - Compile, synthesized netlist
     - 8 min 45 s
     - 2 min 11 s
   * - Compile, routed netlist
     - 8 min 23 s
     - 2 min 43 s
   * - 80 runs, four at a time
     - 74 s
     - 82 s
   * - Whole check
     - 1185 s
     - 451 s

Each run printed the same lines in both builds, apart from its wall time. A run takes as long
in either build (``test=tables`` on the routed netlist, three tries each: 8.8 s and 8.7 s on
average), so the difference in the 80 runs is load from other jobs. The check needs no
``patience``, because the build has 60 minutes and each run 20.

The RTL builds of the checks that CI runs gain the same way, each with the same result:

.. list-table::
   :header-rows: 1

   * - ``signoff run -j 4``
     - One process for all runs
     - One process per run
   * - ``--only bench``
     - 546 s
     - 84 s
   * - ``--only coverage``
     - 538 s
     - 87 s
   * - ``--only mutants``
     - 838 s
     - 456 s

More starts
-----------

Eight more random starts (seeds 4 to 11) of every run on both netlists, repeated from the check's
own programs, also passed, 160 of 160.

The sign-off simulates in two states. We also ran the ten runs on both netlists in the four-state
simulator (``tools/README.rst``), with the kit's cell models without timing, so that every
register and SRAM word starts unknown. All 20 runs pass, with the figures and table word counts
that the four-state simulator gives on the RTL (``wake_cycles`` 3 in ``test=crossing``, 292 and
1,123 words loaded in ``test=overflow`` and ``test=fit_accuracy``).

Not checked
-----------

The bench and RTL changes that were in progress during this run (the status bits of the other
domains on the ungated core clock, and the bench runs that test them) are not in these
netlists. Both netlists must be simulated again once the flow has rebuilt them.
