==================================================
desmodium_tof: the ECO's timer against sign-off
==================================================

.. sectnum::

Question
========

The top's ECO (``make top-eco``) repairs the routed top in sessions of its
own, on the sign-off command's extraction of the same layout. On run 18
(release 1.0) its last functional session read setup +1.1 ps at SS, where
sign-off read +4.3 ps on the ECO's result; on run 17 the two had been up to
12 ps apart. A timer that disagrees with sign-off leaves violations or
spends margin, so the worst path of each mode and corner was compared in
both, stage by stage.

Method
======

All figures in this section are from run 18's signed layout (the ECO's
result in the release build of commit e6972e2) and the sign-off command's
extraction of it (``parasitics/SS.spef``; the three corner files of that
extraction are byte-identical, since ASAP7 has one set of rules).

* Sign-off: the reports of the release run (``timing/MODE/CORNER``,
  ``setup.rpt`` and ``hold.rpt``).
* ECO session: a session built as ``eco_repair.tcl`` builds its own (the
  flow's Liberty of SS, TT and FF with the partition's view of each, the
  extraction read for each corner, the sign-off SDC on the built tree, the
  extraction read again), with ``report_checks -format
  full_clock_expanded`` of the worst path of each path group at each
  corner. The same session was also run with one corner loaded.

Finding
=======

In function at SS the worst path is the same in both timers:
``m_axis_tready`` to ``u_frame_buf/m_axis_tdata[25]``. Every stage of its
data path and of its capture clock path is equal to 0.1 ps (capture clock
at the register 1368.3 ps in both, data arrival 1318.9 ps against 1315.4
ps). The whole difference is in the launch: the input delay counts from the
port budget's reference pin, which the SDC takes from the sign-off
command's helper ``at_mean_arrival``.

======================  ====================================================  ==================
Session                 Reference pin of core_clk's port budgets               Its arrival at SS
======================  ====================================================  ==================
Sign-off (SS alone)     ``u_phase_unwrap/s4_product[17]$_DFF_P_/CLK``          537.7 ps
ECO, SS alone           ``u_phase_unwrap/s4_product[17]$_DFF_P_/CLK``          537.7 ps
ECO, SS, TT and FF      ``u_cordic_b/g_iteration[6].g_y_update.x_shift[2]``    541.2 ps
======================  ====================================================  ==================

The helper chooses the pin from the corners loaded. Sign-off times one
corner a session; the ECO's sessions load three, and the helper then chose
a pin 3.5 ps later at SS, which is the whole gap (+0.8 ps in the session
against +4.3 ps). Loaded alone, the TT and FF corners choose other pins
again (``u_cordic_a/valid_stage[12]`` and ``rd_data[145]``). Parasitics,
derates (the SRAM derates included), the clock propagation and the
partition's views are the same in both timers: every path that has no port
budget reads the same in both to 0.1 ps.

The 12 ps of run 17 were not measured again; that run's sessions had the
same construction.

Change
======

Commit a1e7bee. Before each repair session, ``eco_budgets.tcl`` loads the
session's database and parasitics with the slow corner alone, reads the
sign-off SDC and writes the reference pin that the helper chose for each
clock (``steps/STEP_budgets.tcl``). The repair session sets these as
``::port_budget_pins`` before it reads the SDC, and the SDCs' procedure
``port_budget`` returns that pin where it is set and the helper's choice
otherwise. Sign-off and the flow never set it, so they read the SDC as
before.

Result
======

Worst path of each mode and corner, slack in ps, on run 18's signed
layout. "Before" is the ECO's three-corner session as it was, "after" the
same session with the pins of a slow-corner session:

=====  ======  ======  ========  ======  ======  ==========================================
Mode   Corner  Check   Sign-off  Before  After   Worst path
=====  ======  ======  ========  ======  ======  ==========================================
func   SS      setup   4.3       0.8     4.3     m_axis_tready to u_frame_buf/m_axis_tdata[25]
func   SS      hold    17.3      17.3    17.3    u_phase_unwrap s6_partition[1] to result_partition[1]
func   TT      setup   133.1     133.1   133.1   lane3_data[30] to u_lane3
func   TT      hold    11.6      11.6    11.6    as at SS
func   FF      setup   126.7     126.7   126.7   lane3_data[30] to u_lane3
func   FF      hold    4.9       4.9     4.9     as at SS
shift  SS      setup   423.9     423.9   423.9   core_rst_n to u_core_rst_pclk_sync/stage[0]
shift  SS      hold    17.3      17.3    17.3    as in function
shift  TT      setup   467.9     467.9   467.9   as at SS
shift  TT      hold    11.6      11.6    11.6    as in function
shift  FF      setup   491.3     491.3   491.3   as at SS
shift  FF      hold    4.9       4.9     4.9     as in function
=====  ======  ======  ========  ======  ======  ==========================================

All twelve agree to 0.1 ps. What remains: the session takes the slow
corner's pin for every corner, so the port-budget paths at TT and FF,
which are not the worst there, read kinder than sign-off: core_clk setup
156.1 against 153.2 ps at TT and 236.2 against 231.7 ps at FF (before:
153.7 and 234.8), scan_clk setup 607.1 against 603.1 ps at TT and 642.9
against 637.1 ps at FF. A session can hold one reference pin per budget;
the slow corner's is taken since setup at SS is the binding check.

The ECO of commit a1e7bee was then run on run 18's routed database (before
its ECO), with the release's extraction and views, into a work folder of
its own, and ``signoff run --only timing`` on its result, with an output
folder of its own:

=================================  ==============  ==================
Figure, function                   Last ECO        Sign-off on the
                                   session         ECO's result
=================================  ==============  ==================
Release ECO (e6972e2), setup SS    +1.1 ps         +4.3 ps
ECO of a1e7bee, setup SS           +4.2 ps         +3.9 ps
ECO of a1e7bee, hold FF            +5.1 ps         +4.6 ps
=================================  ==============  ==================

The session's figures are taken before the ECO routes its own changes
(37 cells added: 25 delay buffers of the clock step, one ahead of
``u_lane0``'s pin and 24 ahead of 22 early top sinks, with two trim
buffers taken out; one cell in the first functional session and 11 hold
buffers in shift); the 0.3 ps and 0.5 ps left are those new wires, which
the session estimates. Every sign-off timing check passed on that
result (electrical, parasitics, slack, corners, clocks, constrained,
exceptions, SDC).

On the run of commit f1663bc
============================

In top run 23 (the clean run of f1663bc, record "Release 1.1 run") the
sessions again took the pins of a slow-corner session, but the last
functional session read setup -9.9 ps at SS after its hold repair, and
sign-off read -44.4 ps on the routed result. A session built as above on
that result, with the slow corner alone and the last session's own
reference pin (``u_cordic_a/p_stage[147]``, 545.4 ps), reads -48.7 ps on
the same path (``m_axis_tready`` to ``u_frame_buf/beat[42]``); with
sign-off's pin (``u_frame_ctrl/last_word_time[5]``, 541.2 ps) the 4.2 ps
between the two pins make sign-off's -44.4 ps. So the reference pins
explain 4.2 ps of the gap, and the other 38.8 ps lie between the last
session's own figure (its changes legalized, their wires estimated) and the
routed result of the ECO. Eight hold buffers sit on that path in the
result; which of the ECO's changes or wires make up the 38.8 ps was not
traced in this session. It is listed as open in the release notes.

The 38.8 ps traced
==================

A session built as ``eco_repair.tcl`` builds its own on the last
functional session's database of top run 23 (``3_func.odb``), with the nets
of the earlier sessions estimated again as the session estimates them and
the session's own reference pin, reads the path ``m_axis_tready`` to
``u_frame_buf/beat[42]`` at SS with a required time of 1430.5 ps, the
figure of the session's own report; sign-off reads 1382.0 ps on the routed
result. The data paths differ by 4.9 ps (the reference pin's 4.0 ps and the
estimated wires of the new hold buffers); the capture clock arrives 48.3 ps
later in the session, all of it on the east branch:

==========================================  ==============  ==============
Stage of the capture clock (delay at SS)    ECO session     Sign-off
==========================================  ==============  ==============
``trunk_east_3`` (load 24.9 / 18.1 fF)      57.1 ps         55.9 ps
``tap_east_delay_0`` (wire and cell)        71.7 ps         36.2 ps
``tap_east_delay_1``                        16.2 ps         15.2 ps
``clkbuf_1_1__f_tap_east``                  34.5 ps         37.3 ps
``clkbuf_leaf_3_tap_east`` (wire and cell)  47.8 ps         34.4 ps
Capture clock at the register               1477.4 ps       1429.2 ps
==========================================  ==============  ==============

The two long stages sit on two clock nets that earlier sessions had
changed: ``trunk_east_net_3``, on which the ECO's clock step hung a delay
buffer ahead of the unwrap table SRAM's clock pin, and
``clknet_1_1__leaf_tap_east``, on which the clock pin slew step gave the
leaf buffer ``clkbuf_leaf_22_tap_east`` a larger master (it drove the four
frame buffer registers that the clone fix had hung on it, about 90 um
away). Each later session estimates such nets again from their placement,
and did so with the platform's clock wire (51.4 ohm and 0.145 fF per um),
where the routed clock wires were extracted at about 17.8 ohm and 0.113 fF
per um (the fit in ``clock_rc.tcl``). The session therefore saw the east
tap 48 ps late: at FF the port paths into it looked short of hold (20
endpoints, -11.8 ps worst before the last functional session), the session
repaired them with hold buffers and accepted -9.9 ps of setup at SS, and
once routed the clock came 48 ps earlier and setup read -44.4 ps.

Change (commit ccdb4bc): the repair sessions and the reference-pin
sessions estimate clock nets with the fitted clock wire RC, as the balance
does (``clock_rc_begin`` after the platform's ``setRC.tcl``). With the tap
bound of the same commit, no register hangs on a far leaf any more, and the
clock pin slew step no longer resizes a leaf.

Result on the trial of commit ccdb4bc (top run 24, on run 23's placed
database): the clock step and the repair sessions changed 47 nets (two
clock delay buffers, two cells in function, 17 hold buffers in shift), and
the last session of each mode against the sign-off command's timing
classes on the routed result:

================================  ===============  ==============
Worst path                        Last session     Sign-off
================================  ===============  ==============
func SS setup (core_clk)          +1.7 ps          +1.8 ps
func TT setup                     +133.2 ps        +133.2 ps
func FF hold                      +9.5 ps          +9.1 ps
func SS hold                      +22.8 ps         +22.8 ps
shift SS setup (scan_clk)         +566.4 ps        +565.9 ps
shift FF hold                     +5.3 ps          +4.6 ps
================================  ===============  ==============

The two timers agree within 0.7 ps on every worst path, where run 23's
differed by 34.5 ps at SS. The routed result kept 49 routing violations
from the ECO's detailed routing (see the record "Release 1.1 run"), so
those wires are not final.
