=========================================================
Release 1.1 run: commit f1663bc from a clean checkout
=========================================================

.. sectnum::

Runs
====

.. figure:: desmodium_tof_routed_run23.png
   :width: 100%

   Top run 23 (commit f1663bc) after its ECO, with its M4 to M6 wiring
   (``make top-image-routed``).

Three clean clones were run with ``make -k signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` in this order; only the last ran to its end.

* Commit 77251e3 (partition run 17, top run 19): the partition signed off
  (SIGNOFF PASS, 27 checks, the figures of run 16). The top's placement
  differed from run 18's, since its partition views carry the early output
  arcs of 9be4023, and the tree builder cloned the centre tap's driver for
  four frame buffer registers (``clone_1_trunk_centre_1``), leaving the clone
  on the driver's input net ahead of the tap's delay chain: those registers
  were clocked at 199 ps at SS against 540 ps for the tap's tree. The
  post-tree repair started from -160 ps of setup and inserted 2,965 hold
  buffers (337 in run 18), the routed top read -66.4 ps of setup at SS in
  the ECO, and the ECO's clock step could not balance the tree (sinks 199.0
  to 582.3 ps). The run was stopped in the ECO.
* Commit a1e7bee (partition run 18, top run 21): the partition signed off
  with the same figures; the top had the same placement and the same clone
  (``Clock net "tap_centre" has 2219 sinks`` for the 2,223 that the tap was
  given), and the run was stopped in the tree step.
* Commit f1663bc (partition run 19, top run 23), which moves the sinks of
  such a clone onto the taps' tree (``FLW-1021``), ran to its end in
  3 h 46 min, beside the trials recorded in the run record, exit status 2 from the top's sign-off run, flat timing and the clock targets.

Sign-off
========

=====================================  ======================  ===========================
Figure                                 tof_lane (run 19)       desmodium_tof (run 23)
=====================================  ======================  ===========================
Verdict                                PASS, 27 checks         FAIL: slack, clocks
Setup, func SS                         +23.0 ps                -44.4 ps (81 endpoints)
Hold, worst of both modes              +11.4 ps                +6.5 ps (shift FF)
Port skew, core_clk, TT / FF           ..                      50.9 / 54.2 ps (47.15)
=====================================  ======================  ===========================

The top's worst setup path runs from ``m_axis_tready`` through eight hold
buffers to ``u_frame_buf/beat[42]`` on the east tap; its input delay counts
from the reference pin ``u_frame_ctrl/last_word_time[5]/CLK`` on the west
tap (541.2 ps at SS), and the capture register sits at 486.2 ps. The port
skew miss is ``u_frame_buf/frame_streamed``, one of the four registers of
the clone above, which now hangs on the nearest leaf of the taps' trees.

The top's other 26 checks pass: DRC (3 rules judged, 285 of 1,422
windows), LVS, static drop, gate-level runs, mutants, power 230.08 mW
(estimate), die 137,360 um2, 19,230 cells at synthesis, and the rest of the
timing checks (hold +6.5 ps worst, shift FF; shift setup +432.5 ps at SS).
The run's ``--record`` wrote its figures to the clone's
``runs/signoff.csv``; the committed file stays release 1.0's, since 1.1 is
not declared. ``signoff run --release`` was not run: the top does not pass.

The tree and the ECO
====================

The top's tree repeats the trial of the balance record to the global
routes (registers of both levels at 511.8 ps after the tree and at 536.4
ps on the global routes, at SS). Before the ECO, the clock targets on the
routed layout are those of the trial: the top's own sinks 515.0 to 584.0 ps
(69.0 ps), the partition pins 334.3 to 348.8 ps against the 330 ps share.

The ECO's clock step then took one trim buffer out ahead of ``u_lane3``
and one ahead of ``u_lane0``, and stopped there: ``u_lane3``'s pin buffer,
fed from ``trunk_east_net_3``, had no delay buffer left (``FLW-1123``), so
the pins of ``u_lane1`` and ``u_lane2`` kept theirs. It delayed one top
sink (the unwrap table's SRAM clock pin, 515.0 to 535.8 ps): four nets
changed in all, against 35 on run 18. The repair sessions:

=================  ============================  ================================
Session            Before (SS setup, FF hold)    After
=================  ============================  ================================
func (first)       -4.4 ps, -3.6 ps              +3.9 ps, -11.3 ps (13 cells)
shift              SS hold -30.1 ps              SS hold +8.1 ps (27 cells)
func (last)        +3.9 ps, -11.8 ps             -9.9 ps, +5.2 ps (3 cells)
=================  ============================  ================================

The last session's hold repair at FF cost setup at SS, and the routed
result reads -44.4 ps in sign-off: see the timer record.

Own checks
==========

Scan shift passes through 4 of 4 partition chains (3,773 flops) and 20 of
20 top chains (18,263 flops); the four-state runs, the Gray pointers, the
level figures (static drop summed over both levels 1.27% on VDD and 1.14%
on VSS, SLVT 3.05% over both levels), the M7 count (4,113 of 4,113 reserved
tracks free), the PHY view's check and load and the +/-200 ppm run on the
RTL pass. Flat timing fails on the top's setup at SS (-44.4 ps, the same
paths as sign-off's), and the clock targets fail with five misses (the
partition pins of ``u_lane1`` to ``u_lane3`` at 336.3, 334.3 and 332.7 ps
against 330 ps at SS; the top's sinks 54.1 and 51.9 ps from the means of
``u_lane0`` and ``u_lane3`` at FF against 50 ps). Each of the 18 bad-input
targets failed as it should. ``make skew-ppm-netlist`` and ``make views``
were not run after it, since the top does not sign off.

Trials after the run
====================

Both on the run's own databases, in work folders of their own; neither
is in the flow.

* ECO clock step that feeds a pin buffer with no delay buffer left from the
  trunk one stage earlier and goes on with the other late pins: on the
  run's routed database, ``u_lane3``'s pin buffer moved from
  ``trunk_east_net_3`` to ``trunk_east_net_2`` (pin 326.8 to 295.1 ps in the
  session), and trims came out ahead of ``u_lane1``, ``u_lane2`` and
  ``u_lane0`` (pins 300.3 to 307.1 ps). The top's latest sinks (584.0 ps)
  then lay late against the partition means (962 top sinks above the
  session's window), and the first functional session started from -21.5
  ps of hold at FF. The trial was stopped there.
* Partition pin buffers fed from the root or the first net of each trunk
  (attempt at the tree, judged at global route on the run's placed
  database): the balance put 2 and 3 delay buffers ahead of the pins of
  ``u_lane3``, ``u_lane2`` and ``u_lane1`` (``u_lane3`` had none in the
  run), none ahead of ``u_lane0``'s, and the registers of both levels at
  479.2 ps after the tree and 501.7 ps on the global routes (511.8 and 536.4
  ps in the run); the trim on the global routes added 0 to 2 buffers a
  target. It was not routed.

Runs of commits ccdb4bc and 9dee7a3
===================================

Commit ccdb4bc changes the top's tree and the ECO's clock wire estimate at
the causes found on run 23 (record "desmodium_tof: core_clk balance,
estimate against extraction", section "The causes together: commit
ccdb4bc"). Its trial (top run 24, on run 23's placed database) and two
clean clones, each with ``make -k signoff NUM_CORES=8
SIGNOFF_ARGS=--record``, ran side by side; neither clean run reached the
top's sign-off.

* Commit ccdb4bc (partition run 20, top run 25): the partition signed off
  (SIGNOFF PASS, 27 checks, setup +23.0 ps, hold +11.4 ps, 18,510 um2,
  the figures of runs 15 to 19). The top's tree, its balance on the global
  routes and the ECO's first session on the extraction repeated the
  trial's lines exactly (``FLW-1013``, ``FLW-1018``, ``FLW-1122``). The
  ECO's detailed routing stopped with DRT-1231 (no access point at
  ``u_frame_ctrl/pass_cycles[7]/SI``), and its retry did not start, since
  the router's error carries only its code and the retry looked for the
  pin's name in it. ``make -k`` then started the ECO again for a later
  target; the run was stopped there, after 2 h 57 min.
* Commit 9dee7a3 (partition run 21, top run 26), whose retry reads the pin
  from the router's log: the partition signed off with the same figures.
  The top was stopped after its placement, since the trial had shown by
  then where that retry ends: on the trial's ECO the router stopped at a
  second pin (``u_apb_regs/irq_status[1]/D``) after the first was cleared,
  and the route after the second clearing ended its last iteration with 49
  violations (spacing of the taps' clock nets to the supply on M2 and M3,
  and shorts at four new or changed cells). A further trial on the same
  sessions took the wires off every signal net (23,518 nets) and routed
  them all again on the global routes: the route ended with the same 49
  violations, so they do not come from the order of routing; their cause
  is not traced. Since commit 23023cd, violations left fail the ECO's
  routing stage.
* A third trial gave the ECO's routing stage the flow's own routed
  database of the trial, with no change at all (no changed net): the
  router stopped with DRT-1231 at the same pin
  (``u_frame_ctrl/pass_cycles[7]/SI``) after its first optimization
  iteration with 17 violations, where the flow's own detailed routing of
  the same layout had ended with none. So the stage's trouble does not
  come from the ECO's edits but from routing a routed database again in
  that session. It is not the plain ``global_route`` that the stage calls
  after its incremental step: without it, the same unchanged database
  read 17 violations in the router's first iteration again, and the
  ECO's 47 changed nets got no global route at all (FLW-1113), as the
  stage's comment says. The router itself, run again on the routed
  layout, finds violations in the wires that its own run left with none.
  Top run 25 had repeated the trial up to the ECO's first session, so top
  run 26 was expected to repeat that route too; it was stopped to free its
  cores for the trials of the next change, and its ECO was not run.

On the trial's ECO result (its 49 routing violations left in), the
sign-off command's timing classes (``--only electrical, parasitics, slack,
corners, clocks, constrained, exceptions, sdc``) give setup and hold met in
both modes at every corner (func SS setup +1.8 ps, hold +4.6 ps) and one
miss: the port skew of the east tap's port registers at FF, 47.9 ps
against 47.15 ps (7 of 143 registers; 28.5 ps at SS, 41.2 ps at TT).
``make clock-targets`` meets every SS target and misses the FF share of
the top's sinks against three partitions' means (72.0, 50.9 and 54.2 ps
against 50 ps). Both misses come from branches whose delay is more wire
than the others', as the balance record explains.
