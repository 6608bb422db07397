============================================================
desmodium_tof: core_clk balance, estimate against extraction
============================================================

.. sectnum::

Question
========

In release 1.0 (top run 18, commit e6972e2) the clock target check failed:
core_clk skew across both levels 106.9 ps at SS against 100 ps, and the
top's own sinks up to 71.2 ps from a partition's mean sink arrival against
the 50 ps share. The early sinks were the east branch (frame buffer
registers and SRAM clock pins, 469.0 to 493 ps against 575.9 ps for the
latest top sink), and ``u_lane0``'s pin lay 21 ps before the other
partition pins. The balance on the global routes had put every tap and
partition at 588.1 ps at SS (``FLW-1019`` in the top's global route log),
so the estimate that the balance used and the extraction disagreed, most on
the east branch.

Method
======

* ``scripts/timing/clock_nets.tcl`` writes the clock path of chosen sinks,
  stage by stage: each net with its driver, wire capacitance, driver delay,
  wire delay, slew and arrival (latest core_clk arrival at SS, derates
  included). The top's global route stage writes it after the balance, on
  the estimate that the balance used (``5_grt_clock_nets.txt``), and
  ``make clock-nets`` writes it on the extraction of the routed top with the
  platform's rules, for the same sinks, with the comparison
  (``compare_clock_nets.py``).
* Before: run 18's tree, global route repeated from run 18's placed
  database with the flow of commit 77251e3 and this report added (the
  balance repeats run 18's: every tap and partition at 588.1 ps, the same
  trim buffers), against the extraction of run 18's routed database before
  its ECO.
* Each net's routed length by layer from ``report_wire_length`` on the
  global routes and on the detailed routes.

Where the time goes
===================

Global route and detailed route agree on every trunk net: the same layers
and lengths within 3% (for example ``trunk_east_net_1`` 131.7 um on the
global routes, 127.1 on M4 and 4.6 on M5, against 129.2 um routed, 125.8 on
M4; ``trunk_west_net_2`` 202.9 against 199.3 um; ``clknet_0_tap_east``
121.4 against 119.5 um, mostly M5). No trunk is detoured, and no wire
changes layer.

The difference is the wire capacitance per micron. The estimate uses the
platform's layer values, 0.189 fF/um on M4 and 0.172 on M5; the extraction
gives the clock nets about 0.11 on both, since they have few neighbours
(the trunk's root nets also carry a non-default rule of double spacing).
Fitted over run 18's 388 clock nets of more than 5 um (``make clock-rc``),
the extraction gives 0.115 fF/um on M4 and 0.108 on M5, and 17.9 and 17.7
ohm/um against the platform's 20.3 and 19.3. Every long clock wire was
therefore estimated slow, and the balance gave the branches with the most
clock wire too little delay.

Stage by stage at SS, global route estimate against extraction, run 18
(delay: driver cell plus its wire to the next pin on the path):

.. list-table:: East branch: ``u_frame_buf/g_sram[1].u_sram/u_macro/clk``
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Net (driver)
     - fF est.
     - fF ext.
     - ps est.
     - ps ext.
     - diff.
   * - core_clk (port)
     - 6.68
     - 3.23
     - 28.5
     - 15.5
     - -13.0
   * - core_clk_root (clock mux)
     - 12.74
     - 8.03
     - 65.4
     - 53.7
     - -11.7
   * - net4363 (BUFx12f)
     - 18.19
     - 7.78
     - 48.7
     - 34.9
     - -13.8
   * - trunk_east_net_1 (BUFx24)
     - 24.78
     - 16.52
     - 64.0
     - 51.6
     - -12.4
   * - trunk_east_net_2 (BUFx24)
     - 17.03
     - 12.06
     - 59.4
     - 52.2
     - -7.2
   * - trunk_east_net_3 (BUFx24)
     - 23.64
     - 10.66
     - 61.0
     - 48.2
     - -12.8
   * - six delay buffers, tap_east_delay_0 to 5
     - 0.3 to 0.5
     - 0.1 to 0.2
     - 113.9
     - 108.1
     - -5.8
   * - tap_east (BUFx24)
     - 4.47
     - 2.74
     - 27.5
     - 26.5
     - -1.0
   * - clknet_0_tap_east (BUFx12f)
     - 20.86
     - 11.38
     - 48.2
     - 39.1
     - -9.1
   * - sram_clk_1 (BUFx12f)
     - 0.51
     - 0.10
     - 43.4
     - 39.6
     - -3.8
   * - **Arrival at the SRAM clock pin**
     -
     -
     - **560.2**
     - **469.3**
     - **-90.9**

The latest top sink, ``rd_data[234]`` on the centre tap, goes from the mux
through 16 delay buffers and a trim buffer, the tap's BUFx24 and five
levels of the tap's tree: 622.3 ps estimated against 575.3 ps extracted
(-47.0 ps: -24.6 ps at the port and the mux, -10.2 ps in the delay chain
and the tap's buffer, -12.5 ps in the tree). The partition pins lost 51.8 to
76.3 ps: ``u_lane0``'s pin 354.5 against 278.2 ps, most of it on
``trunk_west_net_2`` (37.91 fF estimated, 21.87 fF extracted, -23.8 ps) and
``trunk_west_net_1`` (-14.1 ps), against ``u_lane1``'s 370.3 against 318.5
ps through a chain of delay buffers with short wires. The port and the mux
(about -25 ps) are common to every sink; the rest is what the balance
misjudged: beyond them the east branch's SRAM pin lost 66.2 ps and the
centre's latest sink 22.4 ps, and ``u_lane0``'s pin lost 24.5 ps more than
``u_lane1``'s.

The SRAM clock pins' load is not the cause: ``sram_clk_1`` drives one pin
and loses 3.8 ps.

Change
======

Commit a1e7bee gives the balance the fitted values: ``clock_rc_begin``
(``flow/desmodium_tof/clock_balance.tcl``) sets them for the partition pins'
feeds and the balance after the tree and for the trim on the global routes,
and ``clock_rc_end`` restores the platform's values, with which every other
estimate of the flow is made as before. The fit is a generated file
(``flow/desmodium_tof/clock_rc.tcl``, ``make clock-rc`` on run 18 after its
ECO, median capacitance error 8.2% per clock net; M6 and M7 hold too little
clock wire to fit and keep the platform's values).

Judged at global route on run 18's placed database (one database, the
flow of a1e7bee from the tree on, 4 threads): the balance after the tree
put 14 delay buffers ahead of the centre tap (16 before) and 7 ahead of the
east tap (6 before), and the trim on the global routes left every tap and
partition pin within 8 ps of 520.6 ps at SS, where the platform's values had
put them at 588.1 ps.

A trial to the detailed routes
==============================

The first clean run of commit 77251e3 placed the top differently (its
partition views carry the early output arcs of 9be4023) and showed a second
fault: the tree builder cloned the centre tap's driver for four frame
buffer registers and left the clone ahead of the tap's delay chain, which
clocked them at 199 ps at SS. That run was stopped in its ECO; commit
f1663bc moves the sinks of such a clone onto the taps' tree (``FLW-1021``).

The flow of f1663bc was then run from that run's placed database through
the tree, global route and detailed route (4 threads, a work folder of its
own), and ``make clock-targets`` and ``make clock-nets`` read its routed
database before any ECO. Estimate (the balance's, on the global routes)
against extraction, at SS:

=============================================  ==========  ==========  =======
Sink                                           Estimated   Extracted   Diff.
=============================================  ==========  ==========  =======
``u_frame_buf/g_sram[0]`` SRAM clock pin       508.0 ps    527.1 ps    +19.1
``u_frame_buf/frame_streamed`` (latest top)    568.4 ps    584.0 ps    +15.6
``u_lane0/core_clk`` pin                       320.6 ps    333.5 ps    +12.9
``u_lane1/core_clk`` pin                       317.0 ps    323.7 ps    +6.7
``u_lane2/core_clk`` pin                       324.3 ps    321.6 ps    -2.7
``u_lane3/core_clk`` pin                       315.9 ps    336.2 ps    +20.3
=============================================  ==========  ==========  =======

Before (run 18, the platform's values) the same kind of sinks lay 47.0 to
91.4 ps early in the estimate, 44 ps apart; now they lie -2.7 to +20.3 ps
from it, 23 ps apart. Net by net, the trunk and tree nets now agree within
4 ps; the two that do not are ``trunk_east_net_2`` (10.50 fF estimated,
17.54 fF extracted on the same 88 um of M4, +12.3 ps: it has more
neighbours than the fit's average) and the clock mux's output
``core_clk_root`` (6.82 fF against 10.88 fF, +4.7 to +11.2 ps). A value per
layer cannot follow a net's own neighbours: that spread is what is left.

The clock targets on that routed database, before the ECO, at SS: the
top's own sinks 515.0 to 584.0 ps (69.0 ps, against 106.9 ps in release
1.0), skew across both levels 76.9 ps (100 ps target) and 88.0 ps at FF.
The partitions now come out late instead: their pins at 334.3 to 348.8 ps
against the 330 ps share, their means 559.6 to 574.1 ps, and the top's
earliest sinks 56.4 and 59.1 ps from the means of ``u_lane0`` and
``u_lane3`` against the 50 ps share (8 misses in all, SS and FF). Two
causes remain, both systematic: the pins' extraction is later than the
estimate (+6.7 to +20.3 ps, the mux's output net most), and the balance
counts a partition's registers at its view's insertion, which leaves out
the partition's own wire from its pin (12.6 ps in flat timing of partition
run 16). The ECO's clock step, which takes delay buffers out ahead of late
partition pins and delays early top sinks, carries that part.

The run of f1663bc
==================

The clean run of commit f1663bc (top run 23, record "Release 1.1 run")
repeated the trial to the global routes exactly (511.8 ps after the tree,
536.4 ps on the global routes). Its ECO's clock step changed four nets: it
took one trim buffer out ahead of ``u_lane3`` and one ahead of
``u_lane0``, stopped when ``u_lane3``'s pin buffer had no delay buffer
left, and delayed the unwrap table's SRAM clock pin by one buffer.
``make clock-targets`` on the signed layout, at SS: the top's sinks 521.8
to 587.2 ps, the partitions' means 554.7 to 561.8 ps, skew across both
levels 65.4 ps and insertion 587.2 ps (both pass), but the pins of
``u_lane1``, ``u_lane2`` and ``u_lane3`` at 336.3, 334.3 and 332.7 ps
against the 330 ps share; at FF the top's sinks lie 54.1 and 51.9 ps from
the means of ``u_lane0`` and ``u_lane3`` against 50 ps. Five misses, where
release 1.0 had five of another kind (skew 106.9 ps, the top's sinks up to
71.2 ps from a mean at SS).

Attempts and what is left
=========================

1. Clock wire RC fitted to the extraction for the balance (a1e7bee): the
   estimate now follows the extraction to -2.7 to +20.3 ps at the sinks
   (47 to 91 ps before), and the top's own sinks spread over 65.4 ps after
   the ECO (106.9 ps in release 1.0). Kept.
2. An ECO clock step that feeds a pin buffer with no delay buffer left from
   the trunk one stage earlier, and goes on with the other late pins
   (trial on run 23's routed database): every pin inside the share in the
   session (295.1 to 307.1 ps), but the top's latest sinks then lay late
   against the partition means, and FF hold started from -21.5 ps. Stopped
   in the first repair session; not kept.
3. Partition pin buffers fed from the root or the first net of each trunk
   (trial at global route on run 23's placed database): the pins get 2 to 3
   delay buffers of room where ``u_lane3`` had none, and the registers of
   both levels sit at 501.7 ps on the global routes (536.4 ps in the run).
   Not routed; not kept.

The item was not closed by these three. What remained was systematic and
known in size: the partitions' registers come out about 13 ps later than
the balance counts them (their own wire from the pin, which their views
leave out) and the pins another 7 to 20 ps later than the estimate, while
``u_lane3``'s pin hung deep on the east trunk with no room to take delay
out.

The causes together: commit ccdb4bc
===================================

Commit ccdb4bc changes the tree at four causes found on run 23:

* The tap bound between the centre and the east end lies in the gap
  between the two clusters (560 um; no register lies between about 500 and
  620 um). At 700 um it cut the frame buffer's cluster and left four of its
  registers (638 to 659 um) in the centre group, 235 um from the centre
  tap; the tree builder then cloned the tap's driver for them, and hung on
  the nearest leaf after the clone step they were the port skew miss of
  run 23.
* The partition pin buffers take the clock from the trunk's first nets
  (attempt 3).
* The balance counts a partition's registers at its pin's arrival plus the
  view's insertion plus 12.6 ps for the partition's own wire from the pin.
* The ECO's sessions estimate the clock nets that they change with the
  fitted clock wire RC (record "desmodium_tof: the ECO's timer against
  sign-off", section "The 38.8 ps traced").

.. figure:: desmodium_tof_routed_run24.png
   :width: 100%

   Top run 24 (the trial of commit ccdb4bc) after its ECO, with the 49
   routing violations that the ECO's routing left (``make
   top-image-routed`` in the trial's work folder).

Top run 24 is the trial of that commit on run 23's placed database, in a
work folder of its own, through the flow and the ECO; the clean runs of
commit ccdb4bc (top run 25) repeated its tree, its global-route balance
and its extraction exactly, and stopped in its ECO's routing (record
"Release 1.1 run").

==========================================  ================  ================
Figure (SS unless named)                    Run 23 (f1663bc)  Run 24 (ccdb4bc)
==========================================  ================  ================
Registers on the centre tap, placed / seen  2,223 / 2,219     2,219 / 2,219
by the tree builder (clone)                 (clone)           (none)
Delay buffers after the tree (taps,         46 / 13           40 / 11
partitions)
Balance after the tree                      511.8 ps          501.6 ps
Trim buffers on the global routes           10                4
Balance on the global routes                536.4 ps          514.7 ps
ECO clock step: buffers in, out             1 in, 2 out       2 in, 0 out
Top's sinks, extracted (clock targets)      521.8 to 587.2    495.8 to 546.8
Partitions' means                           554.7 to 561.8    533.5 to 540.9
Partition pins (330 ps share)               329.4 to 336.3    308.2 to 315.6
Insertion (600 ps)                          587.2 ps          558.7 ps
Skew across both levels (100 ps)            65.4 ps           62.9 ps
FF: top's sinks                             304.9 to 384.3    287.7 to 363.8
FF: partitions' means                       343.5 to 359.0    329.9 to 359.7
FF: top's sinks from a partition's mean     54.1 ps (miss)    72.0 ps (miss)
(50 ps share)
==========================================  ================  ================

Every SS target of ``make clock-targets`` is met on run 24's ECO result,
with 14 ps or more to spare on the pins and 41 ps on the insertion, and the
ECO's clock step adds two buffers (run 18 had 25). The FF share is missed
against three partitions' means (72.0, 50.9 and 54.2 ps): at FF the top's
own sinks spread over 76.1 ps and the partitions' means over 29.8 ps,
where at SS they lie within 51.0 ps and 7.4 ps. Both spreads come from
wire: wire delay shrinks less than cell delay from SS to FF, so a branch
whose delay is more wire than another's comes out later at FF when the two
are balanced at SS. The east branch runs 402 um of trunk at a BUFx24 every
120 um, and each partition pin buffer is fed over one wire from the trunk's
first nets, of 232, 49, 42 and 150 um for ``u_lane0`` to ``u_lane3`` (from
the feed's driver to the pin buffer, on run 24's tree): the partitions'
means at FF come in that order (359.7, 338.6, 329.9 and 341.9 ps). The
centre tap's delay is almost all cells. The same spread gives the one sign-off miss of run 24's timing
classes: the east tap's port registers lie 28.5 ps after the port
registers' mean at SS, 41.2 ps at TT and 47.9 ps at FF, against 47.15 ps
(7 of 143 registers). Setup and hold are met there (func SS setup +1.8
ps, hold +4.6 ps).

Shorter wire on those branches
==============================

Two trials on run 23's placed database, with the flow of commit ccdb4bc
changed as named, in work folders of their own; neither change is in the
flow.

* Top run 27: a trunk buffer at most every 60 um (east 7, west 5, lanes 3
  BUFx24), partition pin buffers fed from the trunk's first 120 um. The
  balance put the registers of both levels at 532.8 ps after the tree and
  561.0 ps on the global routes, where the east tap came out latest and
  the other seven targets took 11 trim buffers (514.7 ps and 4 in run
  24): each extra BUFx24 stage on the east trunk adds more delay at SS
  than the shorter wire saves. On its routed layout before any ECO, the port skew at FF is
  41.1 ps (47.9 ps on run 24's ECO result; 24.7 ps at SS, 35.7 ps at TT)
  and the top's own sinks spread over 65.6 ps at FF (76.1 ps), but
  ``make clock-targets`` shows the cost at SS: the pins of ``u_lane2`` and
  ``u_lane3`` at 336.8 and 355.8 ps against 330 ps, insertion 598.8 ps
  against 600 ps, and the top's sinks 52.3 ps (SS) and 55.0 ps (FF) from
  ``u_lane3``'s mean. Its ECO was not run.
* Top run 28: as run 27, with a BUFx24 at most every 60 um on the way from
  the feed to each partition pin buffer (0 to 3 repeaters; ``u_lane0``'s
  feed is 212 um long). The repeaters made ``u_lane0``'s pin the latest
  target, and the balance reached 579.6 ps after the tree with the centre
  tap at its limit of 16 delay buffers and still 49.7 ps early. Stopped
  after the tree.

Cutting the wire with more stages of the same buffer trades the FF spread
for insertion at SS, and the 600 ps insertion limit leaves little room.
What is left for the FF share and the port skew at FF is a tree whose
branches carry the same mix of wire and cells: a symmetric trunk from a
point nearer the strip's centre, or a layer and width for the long trunk
wires that make their delay small against the cells'.
