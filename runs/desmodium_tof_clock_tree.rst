=================================================================
desmodium_tof: designed clock tree, routing and sign-off findings
=================================================================

.. sectnum::

Result
======

Run 15 (commit 1ff0561) took the top from its placement to GDS with the
designed clock tree, and its full sign-off run ended FAIL. Setup is met in
both modes at SS, TT and FF, and DRC, LVS, equivalence, the RTL match, the
gate-level runs, crossings, routing, the grid, bench, coverage and mutants
pass. The structure check failed only on the 25 constant AXI data bits,
listed under ``[[allow]]`` since then. The remaining misses are listed in
``signoff/pending``: hold in shift on the APB handshake toggles, one hold
path in function, slew on seven pins and one clock pin, and power and IR
drop, which stop on the locked power table. The run's last lines were::

    PASS  drc          3 of 3 items passed, 2085 s
    OPEN  levels       0 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... cell_area_um2=3216.8 wire_length_um=2.1813e+05 period_ns=0.943 setup_slack_ns=0.007553 hold_slack_ns=-0.024691 ...
    SIGNOFF FAIL desmodium_tof (not signed off): 22 passed; failed: structure, power, ir, slack, clocks, electrical, record; open: levels

With the misses listed in ``signoff/pending`` and the constant bits allowed,
the same database was run again with ``--record`` (configuration of commit 1a3af14). It wrote
the top's figures to ``runs/signoff.csv`` and printed::

    SIGNOFF FAIL desmodium_tof (not signed off): 23 passed; failed: record; open: power, ir, slack, clocks, electrical, levels

The record check failed only because the pending row for the missing record
was still present; the row was removed with the figures, so the top is open
on the listed items alone.

.. image:: desmodium_tof_routed.png
   :width: 700

The routed top, with cell outlines and the M4 to M6 wiring: the four
partitions (their abstracts) along the south edge, the strip of the top's
own logic above them and the two frame buffers at the east end.

Clock tree
==========

The stock tree builder, run on the placed top of this RTL, put the four
partition pins and the SRAMs on a macro tree of their own and delayed the
register tree by two buffers to meet the partitions' insertion from their
views. Its register tree was an H-tree of BUFx24 buffers every 30 um over
the whole strip, whose branches to the frame buffer end took 14 stages. At
SS the partition pins saw the clock at 377 to 394 ps, and the top's
registers at 599 to 760 ps (placement estimate, M5 wires), so the top alone
spread over 160 ps and reached 760 ps against the 600 ps target. Buffers
every 100 um and BUFx12f in place of BUFx24 gave 587 to 785 ps.

The tree is now built in four steps (``flow/desmodium_tof/pre_cts.tcl``,
``post_cts.tcl``, ``post_global_route.tcl``):

* The top's registers are split into four clusters by position (APB at the
  west end, the lane interface, the CORDICs and unwrap at the centre, the
  frame buffer logic east of 700 um). A BUFx24 trunk, one buffer at most
  every 120 um, runs from the clock mux to a tap buffer at each cluster's
  centroid, and the tree builder builds a tree below each tap only
  (``-clk_nets``).
* Each partition pin gets a BUFx24 on the row nearest to it, fed from the
  nearest trunk net ahead of the taps.
* BUFx12f delay buffers ahead of each tap and partition buffer bring every
  cluster's mean arrival, and each partition pin's arrival plus the
  partition view's mean insertion (202 ps at SS), to the latest of them at
  SS. The balance is made on placement estimates after the tree and again
  on the global routes, where the first routed top had drifted by up to
  45 ps.
* In shift the APB registers take the test clock from the west trunk
  branch at the point that puts them about 16 ps ahead of the core
  registers.

The figures at the clock tree stage, on placement estimates at SS, are given
below.

======================================  ==============  ==============
Figure (SS, placement estimate)         Stock tree      Designed tree
======================================  ==============  ==============
Top registers, earliest to latest        599 to 760 ps   473 to 560 ps
Partition pins                           377 to 394 ps   320 to 332 ps
Partitions' registers (pin + view)       about 590 ps    523 to 535 ps
Setup WNS at SS                          -51.6 ps        +2.5 ps
Hold WNS at FF                           -49.6 ps        +10.0 ps
======================================  ==============  ==============

Sign-off findings
=================

Run 7 (commit fbee357) was the first routed top. Its sign-off run, without
the function checks and DRC, printed among others::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 6 of 20851 loaded nets have no or partial parasitics (unrouted or open?): trunk_west_2, ...
    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 5 pins over; worst u_core_clk_mux/_3_/B 1.502 ns (at most 0.32)
    FAIL  slack        32 of 42 items passed
            fail setup/func/SS: -0.06311 ns (at least 0), m_axis_tready to u_frame_buf/m_axis_tdata[37]$_DFFE_PP_/D
            fail hold/shift/SS: -0.055648 ns (at least 0), u_apb_regs/u_access_request/toggle$_SDFF_PP0_/QN to ...
    FAIL  clocks       9 of 13 items passed
            fail port_skew/func/SS/core_clk: 0.065729 ns (at most 0.04715), pin_cfg_recip_shift[14]$_DFF_P_/CLK

The trunk's nets shared their buffers' names, which made the netlist
unreadable to Yosys and the trunk's parasitics unmatched. Held constant in
the flow, ``scan_mode`` crossed the strip unbuffered. The APB clock's test
input sat on the root net, so in shift the APB registers led the core
registers by about 100 ps. The last scan chain ended in the frame buffer
channel, 750 um from its pin (``scan_out[19]``, -177 ps in function at
global route). The project's flat timing of both levels showed the core
clock 104 ps apart across the levels and the partitions' pins 282 to
325 ps from the top pin. Each was fixed in the flow: nets named apart from
their buffers, ``scan_mode`` repaired once with its case analysis lifted,
the APB test input on the west branch, channel flops visited from the strip
so that every chain ends at the west edge, and the balance repeated on the
global routes.

Run 12 (commit 491c59e) met setup in both modes at SS, TT and FF. Its
sign-off run found four more causes. The port buffers added after stitching
had put one buffer on each of the 25 constant AXI data bits, which share a
tie net, and made 25 loops (``structure`` and ``equiv`` failed); only the
scan outputs are buffered now. Hold in function missed by up to 9 ps on scan
links after extraction, so hold is repaired with 25 ps to spare. In shift,
95 of the 105 hold misses were input ports timed with a minimum delay of 0
ps; the tester's inputs now change no earlier than 1 ns after the scan_clk
edge. The crossings into pclk missed hold in shift by up to 21 ps at FF, so
the APB registers are aimed ahead of the core registers. The top's
gate-level runs simulated the partitions as RTL, whose assertions fired on
the random start states; they now take the partition's routed netlist.

Run 14 was stopped at global route when its APB test input came out 8 ps
late; run 15 is the one described in the result. Runs 8 to 11 and 13 were
clock tree and routing trials stopped on a crash or a finding (see the run
table).

Figures
=======

The figures of the routed runs are given below. Slack is the sign-off
command's, except where the row names the project's flat timing of both
levels (``make flat-timing``, ``make clock-targets``).

=============================================  ============  ============
Figure                                         Run 7         Run 15
=============================================  ============  ============
Setup WNS, func SS                             -63.1 ps      +7.6 ps
Hold WNS, func, worst corner                   -11.3 ps      -2.3 ps
Hold WNS, shift, worst corner                  -55.6 ps      -24.7 ps
Slew pins over the limit (func SS)             5             7
core_clk skew across both levels, SS (flat)    104.3 ps      109.0 ps
core_clk insertion, SS (flat)                  554 ps        575.2 ps
Partition pins from the top pin, SS (flat)     282-325 ps    300-346 ps
Cell area                                      2,999.3 um2   3,216.8 um2
Wire length                                    211,160 um    218,130 um
DRC                                            not run       PASS
=============================================  ============  ============

Open
====

* The clock balance on the global routes left the partitions later than the
  top's registers after extraction (u_lane3 at 547 to 575 ps against the
  top's 466 to 545 ps at SS), so the skew across both levels is 109 ps
  against 100 ps, and u_lane3's pin is 16 ps over its 330 ps share. The
  balance needs the extracted arrivals, which differ from the global-route
  estimate by up to 45 ps on the partition pins.
* The APB handshake toggles miss hold in shift both when the APB registers
  lead and when they lag the core registers by about 20 ps: the paths are
  flop to flop with no logic, and the flow repairs hold in function only,
  where these crossings have no hold check.
* A routed-database repair of both modes at once stopped in OpenSTA
  (``enqueueRefPinInputDelays``) once the port budgets' reference pins were
  read in two modes, so no ECO stage was used.
* Flat timing finds two port paths that the partition's view does not show:
  ``scan_out[15]`` in function (-28.3 ps at SS) and ``scan_in[12]`` into
  lane 3's first falling-edge flop in shift (-191.1 ps at SS), both 600 um
  from the west edge.
* Power and IR drop at the top are not measured (locked power table).
