=====================================================
skew_ppm: four lanes at +/-200 ppm and 16 ns of skew
=====================================================

.. sectnum::

Run
===

The testbench's ``skew_ppm`` test sends the two frames of the ``frames2``
case over four lanes whose PHY models run at different rates and arrive
with exactly 16 ns between the earliest and the latest lane at the first
marker. It was run with ``make skew-ppm-rtl``, ``make skew-ppm-netlist`` (both
seed 1) and ``make skew-ppm-negative`` on commit c8c096d with the
testbench, PHY model and make target of this record in the working tree, in
``build/h_ppm/skew_ppm``. Both builds are Verilator 5.046. The RTL run has
the RTL assertions on.

The lanes' settings, as the run prints them::

    lane 0: -4 ppm (rx_clk 4.00002 ns), skew 8.986 ns, bit offset 24, duty 0.536
    lane 1: -200 ppm (rx_clk 4.00080 ns), skew 0.000 ns, bit offset 31, duty 0.478
    lane 2: -106 ppm (rx_clk 4.00042 ns), skew 15.958 ns, bit offset 34, duty 0.504
    lane 3: 200 ppm (rx_clk 3.99920 ns), skew 20.200 ns, bit offset 33, duty 0.459
    SOF at word 2499: lanes arrive within 16.000 ns
    lanes 3 (+200 ppm) and 1 (-200 ppm) slip 11.699 ns, 2.92 words, from the first marker to the last

The netlist run was repeated with ``make skew-ppm-netlist SKEW_PPM_JOBS=6``
on commit b32e7b9, on the top's signed netlist of run 17 (its ECO's result)
with partition run 15's routed netlist in every lane, the kit's cell models
without delays and the project's SRAM models. Its build took about 9
minutes, and its simulation 1,651 s. It ended in ``BENCH PASS`` with the
same figures as the RTL run::

    marker groups released on all four lanes together: 6 (6 markers per lane)
    lane 1: elastic buffer 6006 words written, 6006 read, 6006 data words and markers sent
    FIGURE buffer_fill_max_lane1 6
    FIGURE marker_head_skew_cycles 17

The SKP counts (45, 43, 47 and 48) and the fill of every lane (0 to 4, 0
to 6, 0 to 2 and 0 to 3 words) equal the RTL run's.

For release 1.0 the RTL run ran inside ``make -k signoff`` on commit
e6972e2, and ``make skew-ppm-netlist SKEW_PPM_JOBS=4`` ran after it in the
same clone, on top run 18's signed netlist with partition run 16's routed
netlist in every lane. Both ended in ``BENCH PASS`` with the figures above
(6 marker groups, the same SKP counts and fills, 17 cycles of marker skew);
the netlist run took 2,252 s, 1,562 s of it in simulation.

Not checked
===========

The netlist probes name the routed partition's registers, and a new layout
that renames them stops the build until the names are updated. No broken
netlist has shown the netlist probes at work. The pop of an empty head and
the write side's own full flag are observed in the RTL
only. In the netlist a read past the write pointer shows as a fill above
32, and an overflow as ``sts_overflow`` and LANE_ERR. The cells have no
delays, so a netlist run shows the logic of the netlists and not their
timing. The lanes never exceed the specification's skew, so the deskew
limit itself and the buffer depth that it needs are not exercised here.
