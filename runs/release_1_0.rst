=====================================================
Release 1.0: both levels from a clean checkout
=====================================================

.. sectnum::

Run
===

.. figure:: desmodium_tof_routed.png
   :width: 100%

   Top run 18 (release 1.0) after its ECO, with its M4 to M6 wiring.

A clean clone of commit e6972e2 ran ``make -k signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` from start to end: the partition's flow (partition
run 16), its sign-off run and views, the top's flow (top run 18), the
sign-off command's extraction of it, the ECO stage, the top's sign-off run,
the project's own checks and their bad-input targets, the +/-200 ppm run on
the RTL with its broken copies, the PHY view's checks and the M7 count. It
took 3 h 04 min of wall time and ended with exit status 2, from the clock
target check alone (below). ``make views`` then wrote every hand-off view
of both levels in 1 min 22 s, since the run had built them.

A first attempt under ``make -k -j2 signoff NUM_CORES=7`` on commit 8b2a18d
stopped after 34 minutes: ``lane-signoff`` and the top's views each started
the partition's flow in the same work folder, and both flows failed
(``mv: cannot stat ... 1_synth.tmp.log``, then ``3_5_place_dp``). Commit
e6972e2 makes the Makefile run its targets one at a time.

Sign-off
========

Both levels give **SIGNOFF PASS**. The figures are in ``runs/signoff.csv``,
written by this run.

==================================  ======================  ======================
Figure                              tof_lane (run 16)       desmodium_tof (18)
==================================  ======================  ======================
Verdict                             PASS, 27 checks         PASS, 28 checks
Setup, func SS                      +23.0 ps                +4.3 ps
Hold, worst of both modes           +11.4 ps (shift FF)     +4.9 ps (FF)
Setup, shift SS                     +479.9 ps               +423.9 ps
Slew, worst at SS (limit 320 ps)    ..                      299.6 ps
Clock-pin slew at TT                24.6 ps                 42.8 ps
Static drop VDD / VSS               0.54% / 0.39%           0.73% / 0.72%
Power (estimate)                    50.82 mW                230.01 mW
DRC violations                      0                       0
Placed cells                        28,027                  22,896
Utilization                         53.0%                   62.5%
Die                                 18,510 um2              137,362 um2
Mutants caught                      86.7% (26 of 30)        93.3%, control 90%
Lines / branches covered            100% / 99.5%            99.9% / 99.1%
==================================  ======================  ======================

After the run, ``signoff run --release`` with an output folder of its own
gave SIGNOFF PASS at ``tof_lane`` (28 checks) and at ``desmodium_tof`` (29
checks); there the record check compares the figures with
``runs/signoff.csv`` that the run wrote, and passes.

The checks not counted are N/A with their reasons: ``lock`` (the clone has
no locked copy beside it), ``frozen``, ``antenna`` (the kit has no antenna
rules), ``rebuilt`` (no view is committed), ``faults`` and ``record`` (this
run wrote the record). The partition's ``levels`` check has nothing to
judge. Partition run 16 repeats partition run 15 exactly (same die, cells,
slack, drop and mutant figures): the flow repeats at 8 threads.

The top's static drop is 0.73% on VDD, at a clock buffer in the strip at
(424.2, 146.1) um, and 0.72% on VSS, against 1.11% and 1.09% at the unwrap
table in top run 17. That is the SRAM grid of commit 8b2a18d, judged
beforehand on run 17's database at 0.71% and 0.82% (the top's closure
record).

The ECO stage removed two delay buffers ahead of ``u_lane1`` and
``u_lane2`` to bring their pins inside the 330 ps share, found nothing to
repair in function (setup +1.1 ps at SS, hold +5.1 ps at FF in its own
timing), repaired shift hold from -12.0 ps to +5.1 ps at FF with 11 cells,
and routed the 24 changed nets with no violation.

Own checks
==========

====================================  ====================================================
Check                                 Result
====================================  ====================================================
Scan shift                            PASS: 4 of 4 partition chains (3,773 flops), 20 of 20
                                      top chains (18,263 flops)
Four-state after reset                PASS: partition RTL and routed netlist, top RTL
Flat timing, both modes, SS and FF    PASS: func SS setup +4.4 ps (level-wise +4.3), FF
                                      hold +4.9 ps in both modes (level-wise +4.9)
Clock targets                         FAIL, 5 misses (below)
Gray pointers                         PASS: 153.5 ps and 49.0 ps of spread at SS
Level figures                         PASS: static drop summed over both levels 1.27%
                                      (VDD) and 1.11% (VSS), SLVT 17.95% at the top and
                                      3.04% over both levels, partition 53.0%
M7 tracks                             PASS: 4,113 of 4,113 reserved tracks free (4,102
                                      needed)
+/-200 ppm, 16 ns of skew, RTL        PASS: 6 of 6 marker groups together, fill 0 to 6
                                      words, 17 cycles of marker skew
PHY view check and load               PASS: worst setup at the lane pins 127.3 ps, hold
                                      2,029.6 ps
Bad inputs                            18 of 18 targets failed as they should
====================================  ====================================================

The clock targets at SS (func)::

    core_clk   top         3050 sinks   469.0 to 575.9 ps   mean 538.2   skew 106.9
    core_clk   u_lane0     2454 sinks   498.7 to 533.9 ps   mean 516.1   pin 290.9
    core_clk   u_lane1     2454 sinks   522.8 to 558.0 ps   mean 540.2   pin 314.5
    MISS core_clk skew across both levels 106.9 ps over 100.0
    MISS core_clk top sinks against the mean of u_lane0 59.8 ps over 50.0
    MISS ... u_lane1 71.2 ps, u_lane2 68.7 ps, u_lane3 67.9 ps over 50.0

Insertion (575.9 ps against 600), the partition pins (290.9 to 314.5 ps
against 330), each partition's own skew (35.2 ps), the partition alone
(251.9 ps inside against 270), FF skew (63.5 ps) and rx_clk (196.2 ps and
16.3 ps) pass. The top's own sinks spread over 106.9 ps: its earliest, the
frame buffer registers and SRAM clock pins at the east end, lie at 469 to
493 ps, while its latest lie at 575.9 ps, and ``u_lane0``'s pin lies 21 ps
before the others. Top run 17 had the same pattern with fewer early sinks
(91.5 ps). The ECO of the release balances only the partition pins that are
too late.

After the release
=================

Two ECO steps were added after the release and run on top run 18's routed
database, with the release's views, in ECO work folders of their own:

* Commit 8e2a8e2 delays each top sink that lies too early against the
  latest partition mean. On run 18 it moved 22 sinks (30 more rose above the bound when the first were buffered), and the clock
  target check then read skew 83.6 ps and one miss: the top's sinks lay
  59.8 ps from ``u_lane0``'s mean, whose pin is early.
* Commit a1ef040 adds delay ahead of a partition pin that lies more than
  half a buffer's delay before the latest one: ``u_lane0``'s pin moved from
  290.9 to 307.9 ps with one buffer.

With both steps, the clock targets of run 18's database at SS (func)::

    core_clk   top         3050 sinks   492.3 to 576.4 ps   mean 538.6   skew 84.1
    core_clk   u_lane0     2454 sinks   515.8 to 551.0 ps   mean 533.2   pin 307.9
    core_clk   u_lane1     2454 sinks   522.8 to 558.0 ps   mean 540.2   pin 314.5
    PASS clocks

The skew across both levels is 84.1 ps, the top's sinks lie at most 47.9
ps from a partition's mean, and the FF skew is 64.7 ps. The sign-off
command's timing checks (``--only timing``) passed on that database: setup
+3.9 ps at SS, hold +4.6 ps at FF, 8 groups. ``make flat-timing`` passed
there too (function setup +3.9 ps at SS, hold +4.6 ps at FF in both
modes). DRC, LVS, the drop
and the other checks were not run on it, and no clean run of a later
commit has been made.
