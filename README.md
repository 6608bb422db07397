# Desmodium-TOF

Desmodium-TOF is the demodulator of a flash time-of-flight camera's depth
processor. It receives 4-bit partial photon counts from a 64 x 64 SPAD sensor
over four 10 Gb/s 8b/10b lanes, accumulates them per pixel, phase window and
modulation frequency (100 and 80 MHz), corrects dead-time pile-up, computes a
phase per frequency with two CORDICs, unwraps the phase pair into depth and
streams one 39-bit result per pixel over 64-bit AXI4-Stream. It is built in
ASAP7 as two levels: four hardened `tof_lane` partitions (lane alignment,
8b/10b decode, elastic buffer, counter banks in eight 256x64 SRAMs, pile-up
correction) under the `desmodium_tof` top (deskew, CORDICs, unwrap, two
2048x39 frame buffers, AXI4-Stream, APB). It runs four 250 MHz lane clocks, a
1.06 GHz core clock (943 ps) and a 100 MHz APB clock, with a scan shift mode
on one test clock.

![desmodium_tof routed at 943 ps](runs/desmodium_tof_routed.png)

The routed top of release 1.0 (top run 18 with its ECO, commit e6972e2,
record [runs/release_1_0.rst](runs/release_1_0.rst)): the four `tof_lane`
partitions along the south edge, the strip of the top's own logic above
them, and the two frame buffers upright at the east end. The routed
partition is `runs/tof_lane_routed.png` (run 15, which run 16 repeats
exactly), with its record in [runs/tof_lane_outline.rst](runs/tof_lane_outline.rst).

## Status

**The design is not signed off.** Release 1.0 (commit e6972e2, described in
[doc/release.rst](doc/release.rst)) is the latest release: both levels give
SIGNOFF PASS there, and the project's clock target check fails (core_clk
skew across both levels 106.9 ps against 100 ps, the top's own sinks up to
71.2 ps from a partition's mean against the 50 ps share).

Release 1.1 is not declared. The last clean run that reached both
levels' sign-off, one `make -k signoff NUM_CORES=8 SIGNOFF_ARGS=--record`
from a clean clone of commit f1663bc (3 h 46 min, exit status 2), gave:

* `tof_lane` (partition run 19): **SIGNOFF PASS**, 27 checks, the figures of
  release 1.0 (setup +23.0 ps, hold +11.4 ps).
* `desmodium_tof` (top run 23 with its ECO): **SIGNOFF FAIL**: setup -44.4
  ps at SS in function (`m_axis_tready` to `u_frame_buf/beat[42]`, behind
  hold buffers that the ECO added for FF hold), and the port skew of one
  register (`u_frame_buf/frame_streamed`) 50.9 ps at TT and 54.2 ps at FF
  against 47.15 ps. The other 26 checks pass.
* The project's own checks: all pass but flat timing (the top's setup) and
  the clock targets (5 misses); each of the 18 bad-input targets failed as
  it should.

Commit ccdb4bc then fixed the causes of those misses (run record
`runs/desmodium_tof_clock_balance.rst`, section "The causes together"):
the ECO's sessions had estimated the clock nets they changed with the
platform's clock wire and seen the east tap 48 ps late, and a tap bound
cut the frame buffer's register cluster. Its trial on run 23's placed
database (top run 24) meets setup and hold in both modes at every corner
in sign-off's timing classes (func SS setup +1.8 ps, hold +4.6 ps), with
the ECO's timer within 0.7 ps of sign-off's on every worst path, and meets
every clock target at SS; it misses the port skew at FF (47.9 ps against
47.15 ps, 7 of 143 port registers) and the clock targets' FF share (the
top's sinks up to 72.0 ps from a partition's mean against 50 ps), and its
ECO's detailed routing left 49 violations. The clean runs of commits
ccdb4bc and 9dee7a3 were stopped at the top (partition runs 20 and 21
signed off); record `runs/release_1_1.rst`. The open items are the rows of
`signoff/pending`. Until a run gives SIGNOFF PASS at both levels with
every own check passing, the design is not signed off.

RTL freeze is declared at commit 3fa47cc: the RTL of both levels is frozen
as it stands there, and a change after it needs a reason from a report, a
review or a failing test, named in its commit.

The table below is release 1.0's: every figure comes from the release run
(partition run 16, top run 18, commit e6972e2) unless its row names another
run. The run of f1663bc (partition run 19, top run 23) and the trial of
ccdb4bc (top run 24) are given in the list above and in their records;
the open items are the rows of `signoff/pending`. Figures that rest on
the kit's typical-only SRAM views are estimates.

| Target (specification) | Level | Measured | Source |
|---|---|---|---|
| Setup and hold, both modes, SS/TT/FF, routed | tof_lane | all met: func SS setup +23.0 ps, hold +11.4 ps (worst, shift FF), shift SS setup +479.9 ps | sign-off, run 16 |
| Setup and hold, both modes, SS/TT/FF, routed | desmodium_tof | all met: func SS setup +4.3 ps, hold +4.9 ps (worst, FF in both modes), shift SS setup +423.9 ps | sign-off, run 18 with ECO |
| DRC, LVS, routing, crossings, equivalence, RTL match | both | PASS | sign-off, runs 16 and 18 |
| Gate-level runs of synthesized and final netlists, all ones and random starts | both | PASS (the top with the partition's routed netlist inside) | sign-off, runs 16 and 18 |
| Slew, capacitance, clock-pin slew (60 ps at TT) | both | PASS; worst clock pin 24.6 ps (partition), 42.8 ps (top) at TT; worst slew 299.6 ps at SS (top, 320 ps) | sign-off, runs 16 and 18 |
| Flat timing across both levels (own script) | both | PASS in both modes at SS and FF: func SS setup +4.4 ps (level-wise +4.3 ps), FF hold +4.9 ps (equal) | `make flat-timing`, run 18 |
| core_clk insertion 600 ps, skew 100 ps across both levels (own script) | both | insertion 575.9 ps; **skew 106.9 ps (miss)**; FF skew 63.5 ps; partition pins 290.9 to 314.5 ps (330 ps share); inside each partition 243.0 to 243.5 ps, alone 251.9 ps (270 ps share); **top sinks up to 71.2 ps from a partition's mean (50 ps share, miss)** | `make clock-targets`, run 18 |
| rx_clk insertion 350 ps, skew 80 ps (own script) | tof_lane | 196.2 ps, 16.3 ps at SS | `make clock-targets`, run 18 |
| Gray pointers 600 ps, spread under 200 ps (own script) | tof_lane | 153.5 ps, 49.0 ps at SS | `make gray-targets`, run 16 |
| Scan shift through every chain (own script) | both | 4 of 4 chains (3,773 flops) and 20 of 20 chains (18,263 flops) pass | `make scan-shift-lane scan-shift-top`, runs 16 and 18 |
| No control output unknown after reset (own script, Icarus) | both | PASS on both RTLs and the partition's routed netlist | `make four-state`, release run |
| Static IR drop, 1.0% share per level | tof_lane | 0.54% (VDD), 0.39% (VSS) at SS | sign-off, run 16 |
| Static IR drop, 1.0% share per level | desmodium_tof | 0.73% (VDD), 0.72% (VSS) at SS | sign-off, run 18 |
| Static IR drop, 2% per rail over both levels (own script) | both | VDD 1.27%, VSS 1.11% | `make level-figures`, release run |
| Power | both | 50.82 mW per partition, 230.01 mW for the top with four partitions (estimate: typical-only SRAM views) | sign-off, runs 16 and 18 |
| M7: a third of the tracks free for the chip | desmodium_tof | 4,113 of 4,113 reserved tracks free in the routed abstract, of 12,305 (a third is 4,102) | `make top-m7-check`, run 18 |
| Cells, estimate 24,000 (ceiling 48,000) | tof_lane | 26,299 at synthesis, 28,027 routed | sign-off, run 16 |
| Cells, estimate 17,000 (ceiling 34,000) | desmodium_tof | 19,230 at synthesis, 22,896 routed | sign-off, run 18 |
| SLVT at most 25% of cells | both | 0% (partition), 17.95% (top), 3.04% over both levels | `make level-figures`, release run |
| Utilization 53% in partitions | tof_lane | 53.0% routed | sign-off, run 16 |
| Die area at most 18,550 and 137,500 um2 | both | 18,510 um2 and 137,362 um2 | sign-off goals, runs 16 and 18 |
| Outline 1.6:1 and 4.5:1, channels at most 12 um | both | tof_lane 173.124 x 106.92 um (1.62:1), core 170.964 x 104.76 um; top 787.536 x 174.42 um (4.52:1); channels 10.044 and 11.926 um | runs 16 and 18 |
| updates_per_cycle >= 1.86 | both | 1.8839 | sign-off bench, release run |
| hot_bank_updates_per_cycle >= 0.46 | both | 0.4712 | sign-off bench, release run |
| pass_cycles_per_pixel <= 2.05 | both | 2.0127 | sign-off bench, release run |
| Bench, 12 runs under 40 s | both | PASS | sign-off bench, release run |
| Coverage 90% lines and branches | both | PASS: partition 100% and 99.5%, top 99.9% and 99.1% | sign-off coverage, release run |
| Mutants 26 of 30 and 14 of 20 | desmodium_tof | PASS (93.3%, control 90%) | sign-off mutants, run 18 |
| Mutants 26 of 30 and 14 of 20 | tof_lane | PASS, 26 of 30 (86.7%) and 20 of 20; four survivors listed in the partition's outline record | sign-off mutants, run 16 |
| Four lanes at +/-200 ppm and 16 ns of skew, aligned markers, no buffer overflow | both | PASS on the RTL and on the release's routed netlists (top run 18 with partition run 16 in every lane): 6 of 6 marker groups released together, fill 0 to 6 words, marker skew 17 cycles | `make skew-ppm-rtl` (release run), `make skew-ppm-netlist` (release clone, after the run), runs/skew_ppm.rst |
| Protocol models | both | deskew.m 479,596 states, bank.m 830,500 states, no error | make model, 1caae18 (formal/README.rst) |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with
the ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest and docutils (and numpy for
`make clock-rc`), and rumur for the protocol models (`make model`, outside
CI).

## Use

The test command is `make ci` (`.ci/run` installs what it needs and calls it).
It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the reference model's self-tests and the check that the committed
cases equal the generated ones, the flow of `tof_lane` through global
placement with its constraint, macro, supply, floorplan and scan checks, and
`signoff run --early` on the placed partition and on the top's synthesized
netlist, and the lane PHY view's check against both levels' constraints
with its bad inputs. From a clean clone at commit f1663bc it passed in 20
minutes on 4 threads (1,184 s, beside other runs), most of it in the two
mutant checks.

| Command | What it does |
|---|---|
| `make ci` | the CI checks above |
| `make lane-final`, `make top-final` | a level's flow to GDS (the top needs the partition's views) |
| `make top-eco` | the top's ECO stage on its routed database: partition clock pins balanced on the extraction, then hold, slew, load and setup repaired one mode per session, routed incrementally; its result is the top's signed layout |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC) in `build/views/` |
| `make -k signoff` | every level from a clean checkout to GDS, `signoff run` at each level (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`), and the project's own checks with their bad-input targets |
| `make own-checks` | scan shift, four-state, flat timing, clock, Gray pointer and level checks on the routed databases |
| `make own-negative` | each own check run on a bad input, passing only when the check fails |
| `make skew-ppm-rtl`, `make skew-ppm-netlist` | the four-lane +/-200 ppm run with 16 ns of skew, self-checking, on the RTL or on both levels' routed netlists (`make skew-ppm-negative` shows it failing on three broken RTL copies) |
| `make phy-view-check`, `make phy-view-load` | the lane PHY's timing view (`constraints/phy/lane_phy.sdc`) against both levels' constraints, and loaded on the top's Liberty views |
| `make clock-nets` | the top's core_clk path net by net on the extraction of its routed layout, beside the global-route estimate that the balance used (`5_grt_clock_nets.txt`), for the same sinks |
| `make clock-rc` | fit the clock wires' resistance and capacitance by layer to the extraction of a routed top and write `flow/desmodium_tof/clock_rc.tcl`, which the top's clock balance estimates with (needs numpy; commit the file it writes) |
| `make eco-sta-case` | the smallest case of the OpenSTA crash with reference-pin port budgets in two modes, which keeps the ECO to one mode per session |
| `make model` | the Murphi protocol models |
| `python3 model/gen_cases.py --out tests/cases` | regenerate the test cases |

The release run used 8 threads (`NUM_CORES`) throughout; `make` defaults to
4, and a run repeats exactly only at the same count. The Makefile runs its
targets one at a time, even under `-j`.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/` (partition), `top/`, `common/` (SRAM, synchronizer, reset and clock mux wrappers), `tof_pkg.sv` |
| `tb/` | top-level testbench, lane PHY model (the PHY view), SRAM simulation models |
| `model/` | Python reference model and case generator |
| `tests/cases/` | generated test cases |
| `formal/` | Murphi models of the deskew protocol and the bank pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS configurations, hooks and floorplan generators |
| `signoff/` | sign-off configurations, the specification's limits and the open items (`pending`) |
| `scripts/` | the project's own checks: scan shift and four-state simulation, flat timing, clock, Gray pointer and level figures, floorplan and M7 track checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
