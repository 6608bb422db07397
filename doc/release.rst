============================
Desmodium-TOF Release Notes
============================

.. sectnum::

Release 1.0
===========

Release 1.0 is commit e6972e2, tagged ``release-1.0``. Its figures come from
one ``make -k signoff`` run from a clean clone of that commit, start to end,
on 8 threads (``make -k signoff NUM_CORES=8 SIGNOFF_ARGS=--record``). The
run took 3 h 04 min on this machine. Figures that rest on the kit's
typical-only SRAM views are estimates.

Both levels give SIGNOFF PASS. The project's own checks pass except the
clock targets across both levels. The design is signed off only when both
levels pass and every own check passes, so it is not signed off, and the
miss stands in ``signoff/pending``. The
run is recorded in ``runs/`` as "Release 1.0: both levels from a clean
checkout".

Contents
========

The release holds the RTL of both levels and its testbench, the reference
model and its cases, the Murphi protocol models, the constraints of both
modes, the flow scripts of both levels (synthesis, scan, floorplan, power
grid, placement, clock tree, routing and the top's ECO stage), the sign-off
configurations with the specification's limits and the open items, the
project's own checks, the documents and the run records. It holds no
generated layout: ``make`` builds every result from these files.

The hand-off views of both levels (GDS, LEF abstract, Liberty for SS, TT and
FF, netlist, SPEF and the SDC of each mode) are written by ``make views``
into ``build/views/`` and listed in the Desmodium-TOF Integration Notes,
section Hand-off views. The lane PHY's timing view is
``constraints/phy/lane_phy.sdc``, and its behaviour is the bench's PHY model
``tb/lane_phy_model.sv``.

Rebuilding
==========

From a clean clone of the release commit::

    git checkout release-1.0
    ln -s /path/to/a/scratch/folder build      # optional; build/ is not committed
    make -k signoff NUM_CORES=8 SIGNOFF_ARGS=--record
    make views NUM_CORES=8

The tools are those named in the README. The flows repeat exactly only at
the same thread count. The Makefile runs its targets one at a time, even
under ``-j``, since several targets start a level's flow in the same work
folder. A first attempt under ``make -j2`` started the partition's flow
twice in one folder, and both failed; the release run is the second, with
the Makefile of e6972e2.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``tof_lane`` (partition run 16)
     - ``desmodium_tof`` (top run 18, with its ECO)
   * - Sign-off verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - Setup, function, SS
     - +23.0 ps
     - +4.3 ps
   * - Hold, worst of both modes and three corners
     - +11.4 ps
     - +4.9 ps
   * - Static drop, VDD and VSS, SS
     - 0.54% and 0.39%
     - 0.73% and 0.72%
   * - Power (estimate)
     - 50.82 mW
     - 230.01 mW with four partitions
   * - Die
     - 173.124 x 106.92 um, 53.0% utilization
     - 787.536 x 174.42 um
   * - Mutants caught
     - 26 of 30, control 20 of 20
     - 93.3%, control 90%

After the run, ``signoff run --release`` on the same clone, with its own
output folder, applied the release bars at each level: **SIGNOFF PASS** at
``tof_lane`` (28 checks, the record check among them) and at
``desmodium_tof`` (29 checks), nothing open.

The project's own checks on the same run: scan shift through all 4 and 20
chains, the four-state runs, flat timing in both modes at SS and FF (function
setup +4.4 ps, hold +4.9 ps), the Gray pointers, the level figures (summed
static drop 1.27% and 1.11%, SLVT 3.04%), the M7 count (4,113 of 4,113
reserved tracks free), the +/-200 ppm run on the RTL and the PHY view's
checks pass, and each of the 18 bad-input targets fails as it should.
After the run, ``make skew-ppm-netlist`` in the same clone passed on the
release's routed netlists (top run 18 with partition run 16 in every lane):
6 of 6 marker groups together, fill 0 to 6 words, 17 cycles of marker skew,
1,562 s of simulation. The clock target check fails (section `Open at the
release`_).

Open at the release
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and cause
   * - core_clk skew across both levels
     - 106.9 ps at SS against 100 ps. The top's own sinks spread from
       469.0 ps (frame buffer registers and SRAM clock pins at the east end)
       to 575.9 ps, and ``u_lane0``'s pin lies 21 ps before the other
       partitions' pins. Insertion (575.9 ps) passes.
   * - Top sinks against each partition's mean
     - Up to 71.2 ps against the 50 ps share, from the same early top
       sinks; the partition means lie at 516.1 to 540.2 ps.
   * - Capture mode
     - No mode times the capture cycle, so a capture at speed is not
       covered.

The figures that rest on the SRAMs' typical-only views (power, static drop
and the SRAM paths' timing) are estimates.

After the release
=================

The commits below came after release 1.0. They change the flow, so a build
of a later commit differs from the release.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Change
     - Measured
   * - 8e2a8e2
     - The ECO's clock step delays the top's own core_clk sinks that lie too
       early against the latest partition mean, by a buffer ahead of each
       such clock pin.
     - On top run 17's routed database: five sinks
       moved, the top's sinks then lay at most 47.5 ps from a partition's
       mean (50 ps share; 62.8 ps before), ``make clock-targets`` and
       ``make flat-timing`` passed, and the sign-off timing checks passed
       (function setup +5.6 ps at SS, hold +6.3 ps worst). DRC, LVS and the
       other checks were not run on that database.
   * - 9be4023
     - Each clocked output arc of a partition view is written twice, with
       the latest and the earliest measured arrival, so that the top times
       hold on partition outputs as flat timing does.
     - On top run 17's routed database with the ECO of 8e2a8e2, sign-off
       timing with the new views read 12.3
       ps of hold from ``u_lane2/mark_num[4]`` to ``mark_num[20]`` at FF,
       as flat timing does (19.4 ps with the release's views); every timing
       check passed.
   * - a1ef040
     - The ECO's clock step also adds delay ahead of a partition pin that
       lies more than half a buffer's delay before the latest pin, inside
       the 330 ps share.
     - With 8e2a8e2, on the release's routed database (top run 18, the
       release's views, an ECO work folder of its own): ``u_lane0``'s pin
       moved from 290.9 to 307.9 ps and 22 top sinks by a buffer each; the
       skew across both levels fell from 106.9 to 84.1 ps at SS, the top's
       sinks lay at most 47.9 ps from a partition's mean, and
       ``make clock-targets`` passed. The sign-off timing checks passed
       (function setup +3.9 ps at SS, hold +4.6 ps at FF), and so did ``make
       flat-timing`` (setup +3.9 ps, hold +4.6 ps). The other
       sign-off checks were not run on that database.

No full ``make -k signoff`` of a commit after the release has been run. The
next one is to confirm the clock targets with both ECO steps, and the hold
that the views of 9be4023 give the top, from a clean checkout.
