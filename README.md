# Hosho-IPP

Hosho-IPP is the ingress priority pre-parser of one 8 x 25GbE port group.
It takes the first 64 bytes of every frame off the MAC's 256-bit port bus,
walks a programmable 64-state parse graph over them in three parse lanes,
classifies the resulting 48-bit key against 16 rules and returns one 16-bit
result per frame, in arrival order, to the admission logic. It is built in
ASAP7 as one flat level with 11 SRAM macros and is closed at 1.0 GHz at the
SS corner (0.63 V, 100 C). Stepping B takes both late changes into the RTL
and implements the design afresh in a tile 15% smaller, with spare cells
for metal-only changes.

![Routed layout](doc/images/routed.png)

The picture is the final routed database of the base (`6_final.odb`,
run 27, flow of commit 41d1594): capture and the two header FIFO columns
on the west, the three lane macros flush with the north edge, results
leaving on the east, test pins on the south. `doc/images/congestion.png`
is the global-route congestion map of the same layout (run 26, whose
stages up to detailed routing run 27 kept). Both are written by the flow
(`save_image` in `finish.tcl` and `route.tcl`) and scaled to 640 pixels
with ImageMagick's `convert`. `doc/images/eco2_cells.png` shows the final
`eco2` database of run 28 with its 150 new instances highlighted (`make
eco2-picture`, scaled to 800 pixels).

![Stepping B, routed](doc/images/b_routed.png)

Stepping B's final routed database of run 27 (flow of commit 41d1594):
the base's three lane columns in a die of 203.904 x 146.88 um, with
capture and dispatch narrowed. `doc/images/b_congestion.png` is its
global-route congestion map (run 26), and `doc/images/b_congestion_a.png`
and `b_congestion_b.png` those of the two floorplan candidates (run 18,
before the mends).

## Status

There are four configurations: the base, `eco1` (overrun stop, on the
base), `eco2` (PCP trust, on `eco1`) and stepping B (`hosho_ipp_b`, both
changes in the RTL, implemented afresh in a smaller tile with spare cells).
The capture and dispatch mends (commits ad55740 and 362dd05) are in the
base sources, so they reach `eco1`, `eco2` and B through the patched
copies.

Run 26 (`runs/26_grown_cores.rst`) sized both cores for the mended
netlists inside the dies fixed at RTL freeze, so that the starting
utilization is met: 46.00% in the base (core 217.512 x 155.52 um) and
54.05% in B (core 200.88 x 143.64 um, planned 54.04%). Run 27
(`runs/27_port_registers.rst`) took the base and B from run 26's routed
databases through the timing ECO of commit 41d1594 (three passes, each
repair followed by a route of every net on the kept global-route guides,
with the registers at ports that the tree clocks late hung on a buffer of
their own), and laid `eco1` and `eco2` out on the new base with the ECO
stage of commit 55f4cc9 and `eco2`'s written patch of commit 7570fce, all
in one folder at `THREADS=8`. Run 28 (`runs/28_flavour_swaps.rst`) added
a stage after the ECO route that only changes the threshold-voltage
flavour of cells on paths below 2 ps of setup or hold (`eco_vt.tcl`,
fbc3c89), and ran it in the same folder on run 27's routed `eco1` and
`eco2` databases.

Run 29 (`runs/29_clean_threads.rst`) built the base, `eco1` and `eco2`
again from empty folders on a fresh machine. Every OpenROAD stage now
sets its own thread count (the ECO stage's route since 7ec08f4, at the 8
threads its revisions were signed off at). Synthesis and the base
through detailed routing came out byte for byte the same at `THREADS=4`
and 8, and `eco1` at `THREADS=4` byte for byte as at 8, both with the
pinned stage and with the earlier one that routed at 4 threads. The sign-off runs of run 29 gave the
base and `eco1` every figure of run 27 again, and `eco2` every figure
of run 28.

Run 30 (`runs/30_eco_slew_checks.rst`) ran the last steps of `make
signoff` (the base's sign-off run beside `make eco`, default `THREADS`,
ordinary environment) on a clone of 8f26f97 with run 29's base: `eco1`'s
patch and routed database came out byte for byte as in run 29, its `eco2`
route at 4 threads equalled run 29's at 8, and the tail's `make -j2
eco-signoff` gave `SIGNOFF PASS` for both revisions. The ECO revisions'
flavour stage now mends pins over the slew or capacitance limit by a
faster flavour of their driver, stops where one is still over, and stops
on any register over the clock slew limit at TT (c80194a). On run 29's routed `eco1` and `eco2`
it changes nothing (both `5_2_eco.odb` byte for byte), so the sign-offs
below stand for what the current flow makes.

* The base is **signed off**: `SIGNOFF PASS hosho_ipp: 29 passed; not
  applicable: lock, frozen, antenna, levels, faults` with `--release`
  (the first run, with `--record`, failed only on the two rows of
  `signoff/pending` under which nothing failed any more; they went in
  64e8b1c). Setup +6.9 ps at SS, hold +4.0 ps at FF, `clk_core` port
  skew 24.6 ps (run 26: 63.8 ps), drop 1.69%, 58.8 mW. Own checks:
  `SCAN PASS`, `MACRO EDGES PASS`, floorplan check 0 failed; `XCHECK
  PASS` stands from run 26 on the same sources, where `make` had nothing
  to redo.
* `eco1` is **signed off** on the new base: `SIGNOFF PASS
  hosho_ipp_eco1: 29 passed; not applicable: lock, antenna, levels,
  faults, record` and with `--release` `SIGNOFF PASS hosho_ipp_eco1: 30 passed; not
  applicable: lock, antenna, levels, faults`. 23 cells added, 12 removed, none
  moved, the clock tree, pins and outline unchanged; its route of the
  changed nets stopped with DRT-1231, so every net was routed again on
  the kept guides. Setup +2.4 ps at SS, hold +4.0 ps at FF, drop 1.68%,
  57.9 mW, 100% of lines and branches. Own checks on its patched sources
  and final database: `XCHECK PASS`, `MACRO EDGES PASS`, `SCAN PASS`,
  `check_frozen: 0 failed`.
* `eco2` is **signed off** on the new base: `SIGNOFF PASS
  hosho_ipp_eco2: 29 passed; not applicable: lock, antenna, levels,
  faults, record`, and `SIGNOFF PASS hosho_ipp_eco2: 30 passed` with
  `--release` (run 28). Its written patch (150 cells, 48 of them
  scan flops, at its limit of 150) was carried over to the new `eco1`
  netlist and proved (`eco_diff.py --given`), with its three
  repair-buffer pins chosen again by slack (7570fce). Its layout is
  routed on a new global route of the whole block (7e23934, run 27),
  and the flavour stage swapped 17 cells of it: seven frozen gates
  before the new outer-tag flops and eight flops to RVT, one buffer to
  RVT, the FIFO read-gate enable's last buffer to SLVT. Setup +5.9 ps at SS,
  hold +2.0 ps at FF, drop 1.68%, 58.0 mW; 150 cells added, none removed
  or moved, 17 resized. Own checks on its patched sources and final
  database: `XCHECK PASS` (run 27, same sources), `MACRO EDGES PASS`,
  `SCAN PASS`, `check_frozen: 0 failed`. `make eco2` rebuilt its
  patch, routed database, final database, DEF and netlist byte for byte
  from `eco1`'s database in the same folder (run 28).
* Stepping B is **not signed off**, and only its `tool:` row stands
  open: `SIGNOFF OPEN hosho_ipp_b (not signed off): 27 passed; open:
  equiv; not applicable: lock, frozen, antenna, levels, faults, record`.
  Setup +15.9 ps at SS, hold +4.3 ps at FF, drop 1.57%, 57.8 mW, 100% of
  lines and branches covered. Own checks: `MACRO EDGES PASS`, `SCAN PASS`
  on 16 chains of 1,003 to 1,027 flops, floorplan check 0 failed;
  `XCHECK PASS` stands from run 26. `equiv` leaves 38 of its 84 spare
  scan flops undecided, since the synthesized netlist cannot hold them
  (`signoff/pending`); tried again with signoff 1.6d in runs 27 and 28,
  it gave the same.
* Open: B's `equiv` (`tool:` row), one `make signoff` to the end on
  these sources, and a release of all four. A clean `make signoff` of
  8f26f97 on two other machines failed `eco1`'s clock slew at TT (74.203
  ps against 60 at `u_ingress/u_desc_queue/entries[2062]$_DFF_P_/CLK`, 1
  of 16,036 pins) and `eco2`'s slew at SS (11 pins, worst 0.3223 ns
  against 0.32 at `u_config/eco2_c93/B`); these stand as misses of those
  builds. Runs 29 and 30 did not reproduce them and their cause is not
  known. A layout like the reported `eco1` now stops the ECO stage at
  its clock check; whether the slew mend brings one like the reported
  `eco2` within the limit is not shown (see the known weaknesses).
  `make handoff` (base, `eco1`, `eco2`) and `make b-handoff` wrote the
  views of run 27 in its folder and passed their 16 mode SDC checks;
  `make eco2-handoff` wrote `eco2`'s views again in run 28 and passed
  its 4.

| Target | Goal | Base | `eco1` | `eco2` | B |
|---|---|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV | setup +6.9 ps | setup +2.4 ps | setup +5.9 ps | setup +15.9 ps |
| MAC clock | 781.25 MHz | met | met | met | met |
| hold | 0 at SS, TT and FF, both modes | +4.0 ps at FF | +4.0 ps at FF | +2.0 ps at FF | +4.3 ps at FF |
| port skew | 5% of the period at port registers | 24.6 ps `clk_core`, 30.0 ps `clk_mac` | 24.4 ps `clk_core`, 29.2 ps `clk_mac` | 24.4 ps `clk_core`, 34.8 ps `clk_mac` | 22.2 ps `clk_core`, 47.0 ps `clk_mac` |
| scan shift | 100 MHz | setup +186.6 ps | setup +178.2 ps | setup +161.5 ps | setup +158.7 ps |
| header interval (backlog) | at most 2.2 cycles | 2.00 | 2.00 | 2.00 | 2.00 |
| header latency | at most 32 cycles | 29 | 29 | 29 | 29 |
| utilization at floorplan | 46% (B: its derivation, 54.04%) | 46.00% | (base's) | (base's) | 54.05% |
| aspect, die area | 1.4:1, at most 35,300 um2 (B: 30,000) | 1.399, 35,285 um2 | same | same | 1.398, 29,949.4 um2 |
| SLVT share | at most 28% | 20.2% of 64,659 cells | 20.1% of 64,670 cells | 20.1% of 64,820 cells | 19.6% of 65,958 cells |
| ECO size | at most 150 cells added | | 23 added, 12 removed | 150 added, 0 removed, 17 swapped in flavour | |
| static IR drop | 2.5% per rail | 1.69% (worst rail) | 1.68% | 1.68% | 1.57% (worst rail) |
| workload power (TT) | | 58.8 mW | 57.9 mW | 58.0 mW | 57.8 mW |
| DRC, LVS, routing | clean | clean | clean | clean | clean |
| coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | 100% lines and branches | 100% lines and branches | 100% lines and branches |
| sign-off verdict | `SIGNOFF PASS` | **PASS** (also `--release`) | **PASS** (also `--release`) | **PASS** (also `--release`) | **OPEN**, `equiv` on its `tool:` row |

The figures are those of the sign-off runs of run 27 (base, `eco1`, B)
and run 28 (`eco2`), in one folder at the flows of commits 41d1594 (base
and B), 55f4cc9 (`eco1`, whose route takes the same path at 7e23934; its
database is unchanged by the flavour stage of fbc3c89, which swapped
nothing there) and fbc3c89 (`eco2`, whose route is run 27's at
7e23934). Run 29's clean builds of the base, `eco1` and `eco2` at
`THREADS=8` (whose ECO route is that of 7ec08f4) gave every one of these figures again, and the
flavour stage of the current flow gives run 29's `eco1` and `eco2`
databases byte for byte (run 30). The SLVT share of `eco1` and `eco2` is counted on
their final netlists as the floorplan check counts the base's. Header interval and latency are the bench's on each
configuration's own sources. `signoff/pending` holds one row, the `tool:`
row for B's spare flops in `equiv` (38 of 84 undecided in runs 25, 26
and 27; each has D tied low and its output on scan inputs only, which
the spare item of B's floorplan check proves, and the scan shift
simulation passes through them). The release of the four, after release
1.2, is not made: B's open row fails the release bars.

### Stepping B against the base

Figures of the final databases of run 27, from their sign-off runs (drop
and power at the workload); utilization after routing is sign-off's.

| Figure | Base | B |
|---|---|---|
| die area | 220.752 x 159.84 um = 35,285 um2 | 203.904 x 146.88 um = 29,949.4 um2 |
| core area | 217.512 x 155.52 um = 33,827.5 um2 | 200.88 x 143.64 um = 28,854.4 um2 |
| utilization at floorplan | 46.00% | 54.05% |
| utilization after routing (fill excluded) | 52% | 62% |
| setup at SS, clk_core | +6.9 ps | +15.9 ps |
| hold at FF | +4.0 ps | +4.3 ps |
| static drop VDD / VSS | 1.69% / 1.68% | 1.57% / 1.55% |
| workload power (TT) | 58.8 mW | 57.8 mW |
| SLVT share | 20.2% of 64,659 cells | 19.6% of 65,958 cells |
| cells (final, without taps and fill) | 64,659 | 65,958 (630 of them spare) |
| spare cells | none | 630 (504 gates, 84 flops, 42 tie cells in 42 clusters) |
| wire length | 660,395 um | 639,105 um |

## Release

In run 27's folder the base, `eco1` and `eco2` of the grown cores pass
the release bars: `signoff run --release` gave `SIGNOFF PASS hosho_ipp:
29 passed` and `SIGNOFF PASS hosho_ipp_eco1: 30 passed` (run 27) and
`SIGNOFF PASS hosho_ipp_eco2: 30 passed` (run 28); `lock` had no lock
folder to compare against there and is not applicable. B cannot pass the
bars with its open row, so no new release is cut.

Release 1.2, before the capture and dispatch mends, holds the base, `eco1`
and `eco2` of release 1.1, whose DEF and netlists `make signoff` rebuilt
byte for byte from an empty `build/` at f5cd77b (run 23), and stepping B,
not signed off. Those sources have both faults of run 24.
`signoff run --release` gave, for the base and the ECO revisions in run
23's clean folder after `make signoff` had ended, and for B in the working
build on run 19's databases, whose DEF and netlist run 23 rebuilt byte for
byte (run 23):

| Configuration | `signoff run --release` |
|---|---|
| base | `SIGNOFF PASS hosho_ipp: 30 passed` |
| `eco1` | `SIGNOFF PASS hosho_ipp_eco1: 31 passed` |
| `eco2` | `SIGNOFF PASS hosho_ipp_eco2: 31 passed` |
| B | `SIGNOFF FAIL hosho_ipp_b (not signed off): 29 passed; failed: equiv`: the release bars allow no open row, so B's `tool:` row for `equiv` fails there |

Release 1.1 (commit c2371d0) signed off all three revisions from one clean
`make signoff` (run 16). Release 1.0 (commit ad5c2c8) signed off the base
and `eco1` and delivered `eco2` with 199 added instances as a miss.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | self-checking testbench and reference model |
| `tests/` | four-state reset check, scan shift simulation, macro edge count, proof; `tests/cases/` broken B databases for the floorplan check |
| `constraints/` | `func.sdc` and `shift.sdc` for sign-off, `flow.sdc` for the flow |
| `flow/` | ORFS synthesis settings, the project's OpenROAD stages and the ECO stage; `flow/b/` and `flow/b.mk` for stepping B |
| `scripts/` | floorplan, layer, scan and spare-cell check; macro and grid check of the ECO revisions |
| `signoff/` | sign-off configurations of the four configurations, locked limits, pending items |
| `eco/` | the ECO patches, applied by `make` to a copy of the frozen sources, and `eco2`'s written patch netlist |
| `doc/` | specification (`interface.rst`), plan, review table, integration notes |
| `runs/` | run table, records and `signoff.csv` |

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`, ASAP7 platform), Yosys with its built-in slang front end and
ABC, Verilator, Icarus Verilog, SBY, KLayout, rsync, patch and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS`
from `signoff run` on a revision's configuration counts as signed off.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/hosho_ipp.toml --only lock,design,bench,coverage,mutants`,
the patched benches of both ECO revisions and of stepping B (`--only
design,bench` on `signoff/hosho_ipp_eco1.toml`, `signoff/hosho_ipp_eco2.toml`
and `signoff/hosho_ipp_b.toml`), the base flow through global placement and
the scan stitch, `signoff run --early` on that database,
`scripts/check_floorplan.tcl`, and B's flow through global placement with
its spare cells. On fresh clones with an empty HOME and environment it
passed on commit 5ca1fff in 12 minutes 10 seconds with the machine to
itself, on commit 5b5a666 in 18 minutes 31 seconds beside the clean
run of run 20 and two sign-off runs, and on commit df10adb in 17 minutes
6 seconds beside run 22's ECO stage and the base's sign-off, and on
commit 2ff0475 in 24 minutes 52 seconds beside run 24's sign-off runs, and
on commit e89ff6c in 25 minutes 14 seconds beside run 25's B timing ECO
and sign-off run, and on commit bee8a10 (run 26's floorplan stages and
check) in 11 minutes 26 seconds with the machine nearly to itself, and
on commit 7e23934 (run 27's ECO stages) in 20 minutes 55 seconds beside
`eco2`'s ECO stage and `eco1`'s `--release` run, and on commit 678ff20
(run 28) in 15 minutes 58 seconds beside a rebuild of `eco2`. Other
targets:

| Target | Does |
|---|---|
| `make synth` | ORFS synthesis into `build/hosho_ipp/1_synth.v` |
| `make place` | floorplan, scan swap, power grid, placement, scan stitch, repair |
| `make tree cts` | clock tree, scan order on the tree, post-tree repair |
| `make grt route eco-timing` | global route with repair, detailed route, timing ECO |
| `make finish gds` | fill, final database, SPEF, reports, GDS |
| `make eco1`, `make eco2` | an ECO revision: patched sources, their synthesis, the netlist patch on the routed database and its route (`5_2_route.odb`), flavour swaps for pins over the slew or capacitance limit and on paths below 2 ps (`5_2_eco.odb`), a stop on any register over the clock slew limit at TT, fill and GDS |
| `make eco-faults` | the flavour stage's slew checks on faults planted in copies of the ECO revisions' databases |
| `make eco1-signoff`, `make eco2-signoff` | four-state check and macro edge count on the revision's patched sources, scan shift simulation, frozen check and sign-off of a revision |
| `make eco2-picture` | the revision's final database with its new cells highlighted |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, mode SDCs and chain table of every revision. Each mode SDC is written by OpenSTA from the revision's final database with literal values, sources no other file, and is read back alone with the delivered netlist as a check |
| `make xcheck` | four-state reset simulation of the RTL in Icarus |
| `make scan-sim` | shift through every scan chain of a netlist |
| `make macro-edges` | macro clock edges per frame on the line-rate workload |
| `make proof` | the configuration-read proof (outside CI, up to an hour) |
| `make b` | stepping B: patched sources, synthesis, B's floorplan, spare cells, the base's stages in `build/hosho_ipp_b`, GDS |
| `make b-place`, `make b-grt` | B through placement or global route |
| `make b-signoff` | four-state check and macro edge count on B's sources, scan shift simulation and B's floorplan check on its final database, its sign-off run |
| `make b-handoff` | B's views in `build/hosho_ipp_b/handoff` |
| `make b-trial-a`, `make b-trial-b` | a floorplan candidate of B through global route in a folder of its own, with its report and drop estimate |
| `make signoff` | the base and B to GDS side by side with the own checks on the base, then the base's sign-off run beside both ECO revisions, then B's own checks and sign-off beside the two ECO sign-off runs |

Stages are redone when the content of their inputs changes. `build/` may be
a link to a cache folder. From a clean checkout the base flow to GDS took
1 hour 22 minutes at `THREADS=4` (run 10), a whole sign-off run about 35
minutes and each ECO revision about 25 minutes to GDS. `make signoff` runs
the base's sign-off beside the ECO stages and the two ECO sign-off runs
beside each other. One `make signoff` over all three revisions from a
clean checkout of 2b6a820 (run 16) took 2 hours 37 minutes: the base to
GDS in 62 minutes, its sign-off beside both ECO stages, then the two ECO
sign-off runs. It ended with `SIGNOFF PASS` on all three revisions and
every own check passing, and rebuilt the base and `eco1` byte for byte.
`make eco2-handoff` was run in the working build, whose `eco2` database
equals run 16's. The base and `eco1` views there are those of release 1.0.

Stepping B's flow from an empty folder to GDS took 2 hours 6 minutes at
`THREADS=4` beside the base's flow (run 21), of which the timing ECO with
its two passes took 51 minutes. `make signoff` over all four
configurations from a clean checkout took 4 hours 4 minutes (run 21) and
3 hours 41 minutes (run 23): the base and B to GDS side by side in about
2 hours, the base's sign-off beside both ECO stages, then B's own checks
and sign-off beside the two ECO sign-off runs. Free memory stayed at 17
GB of 47 or more until that last step, where it fell to 0 GB in one
sample of run 21 and to 3 GB in run 23 (see "Known weaknesses"). `make b-handoff` wrote B's views in the
working build (run 19's databases).

Run 24 ran at `THREADS=8` (`SIGNOFF_JOBS` keeps each sign-off run at four
jobs). From its first start at 01:04, with three restarts that took over
the finished stages, the base wrote its GDS at 03:28 beside B's flow, and
B finished detailed routing at about the same time, but its timing ECO,
which routes the whole block again, was still in its first pass 45
minutes later. Run 24 therefore finished by hand in its folder, and run 25
went on there: `eco2`'s ECO stage took 24 minutes from its patch to its
routed database and 14 more to GDS, and its sign-off run 58 minutes
beside B's work. B's timing ECO passes that route every net again took
48 and 49 minutes each, beside other runs. A second clean checkout of run 25 rebuilt the base to GDS in 2
hours at `THREADS=8` beside B's flow and the other runs, and was then
stopped by a stray command, so no `make signoff` has run to the end on
the mended sources. `make handoff` over the base, `eco1` and `eco2` took
17 minutes in run 25's folder and passed its 12 mode SDC checks.

Run 26 ran the base and B side by side at `THREADS=8` from their
synthesized netlists: floorplan to detailed route took 1 hour 20 minutes
for each, and the timing ECO's three passes of whole-block routes took
1 hour 34 minutes in the base, 20 to 40 minutes a pass beside other
runs. A sign-off run took about 55 minutes at `-j 4`. In run 27 the
timing ECO on the kept guides took 1 hour 22 minutes in the base (routes
of 14 to 21 minutes) and 1 hour 31 minutes in B (33 minutes a route),
side by side; the base's sign-off run took 31 minutes and its `--release`
run 35 minutes, beside other runs.

Run 29 built the base from an empty `build/` at `THREADS=8` on a fresh
machine (the base's stages run at their own thread counts whatever
`THREADS` is): synthesis in 2 minutes, placement in 12, the clock tree
at 18, detailed routing done at 56 minutes, the timing ECO's three passes
in 1 hour 14 minutes, and GDS at 2 hours 16 minutes, beside a second
clean build until 57 minutes in. `eco1` then took 49 minutes from its
patch to its GDS, and `eco2` 1 hour 31 minutes (1 hour 19 of them in the
ECO stage, which took the path of a new global route). The sign-off runs
of the base and `eco1`, side by side with `eco2`'s ECO stage, took 58
and 63 minutes with their own checks, and `eco2`'s 64 minutes.

The own checks cover what the command does not measure. On the final base
database of run 10 they gave `SCAN PASS` (16 chains, 966 to 1,022 flops),
`XCHECK PASS` for both reset orders, `MACRO EDGES PASS` (one write and one
read edge per frame at each FIFO macro) and 0 failed items in
`scripts/check_floorplan.tcl` (utilization, aspect, pin sides, macro
orientation and channels, M7 holds, layers of every routed wire, SLVT
share, chains, ECO room). The design is one flat level, so there is no
flat timing across a hierarchy to check. The kit has one set of
extraction rules, so both SPEF files hold the same extraction.

## Known weaknesses

These were found by tests, by probes or by reasoning, and stay open:

* Stepping B's spare flops cannot be proved by sign-off's `equiv` (35 of
  84 undecided, run 19, and the same 35 again when retried on the same
  database in run 21, also with `patience = 4`; 38 of 84 on the
  layouts of runs 25 and 26, all of them spare flops); the `tool:` row in
  `signoff/pending` stands, with the floorplan check's spare item in its
  place.
* A revision's patched copy of the sources (`build/hosho_ipp_<rev>/src`)
  is made again only when a patch, `design.json`, the RTL, the flow
  settings or the flow SDC change, and its synthesis follows the copy's
  date. After a change to the bench or the documents alone, the ECO and B
  sign-off targets of an existing build run the bench of the old copy; a
  clean build is not affected. The ECO revisions' netlist, patch and
  database rules also follow file dates, not content stamps, so an
  unchanged base database with a new date makes them run again. Run 25
  refreshed its copies by hand (`runs/25_eco2_b_mends.rst`).
* The timing ECO of the base and B routes every signal net again after
  each repair, in three passes, because an incremental route of the
  changed nets stopped with DRT-1231 on an untouched register pin (B in
  runs 19 and 25, the base in run 26, there also with `pin_access` run
  first) or sent changed nets round the crowded descriptor queue (B, run
  25). Since run 27 it routes on the guides of the incremental global
  route, one of the two cures in the sign-off command's notes on closing
  (`signoff help closing`, "asap7, at 20,000 cells and more"), and the
  ECO stage of `eco1` and `eco2` falls back to the same after a DRT-1231
  stop (both stopped so in run 27). The result of a pass is still a draw
  around the repair margins of 5 ps: legalization of a pass's new cells
  moves neighbouring cells, clock buffers and gates among them, and their
  nets get new guides. In the base's second pass of run 27 that moved
  eight clock buffers and a clock gate of the descriptor queue by up to
  1.8 um, one `clk_mac` branch came out 27 ps later, and hold fell to
  -20.0 ps at 55 endpoints, which the third pass mended. Locking every
  unchanged cell around the pass's `detailed_placement` (the notes' ECO
  rule) was written but not run, so the stage does not use it. The
  cause of DRT-1231 inside the router was not found. Flat timing at a
  top can read hold inside a block a few picoseconds worse than the
  block alone (`doc/integration.rst`, "Hold margin").
* A register at a port that the tree clocks more than 4% of the period
  after the mean is hung on a buffer of its own by the timing ECO, fed
  from a net up its branch chosen by a delay fitted over the tree. The
  fit is rough: it estimated the seven moved registers of run 27 15 ps
  before the mean, and sign-off found the worst of them 24.6 ps before
  it. It does not move registers that arrive early, and it was needed in
  the base only.
* Run 21 rebuilt `eco2` with three new registers on other clock leaves
  than release 1.1's, because the ECO stage broke ties between leaves in
  an order of memory addresses (`runs/21_clean_four.rst`). The stage now
  orders them by name, and run 23 rebuilt `eco2` byte for byte from an
  empty `build/`. Two stages of the base and B still sort database
  handles, for the order of wire and buffer deletions only
  (`eco_timing.tcl`, `scan_order.tcl`); they rebuilt byte for byte in
  runs 16, 20, 21 and 23 and were not changed.
* The last step of `make signoff` runs B's sign-off beside the two ECO
  sign-off runs, and needs nearly all of this machine's 47 GB: free
  memory, sampled each minute, fell to 0 GB at one sample in run 21 and to
  3 GB in run 23, and both runs finished. Three `--release` runs side by
  side reached 2 GB (run 23), and one of them was stopped and run again. On a machine with less memory
  that step can fail for want of memory; `make eco-signoff` and then
  `make b-signoff` redo it one run at a time, on the databases that
  `make signoff` built. This was not tried on a smaller machine.
  Run 24 started the base's sign-off run by hand beside B's timing ECO
  and the `eco1` stage, and free memory fell to 1.3 GB, where a watchdog
  stopped the sign-off run. `make signoff` starts the base's sign-off run
  only after B's flow for this reason, which puts B's whole flow ahead of
  the ECO revisions' sign-off; at `THREADS=8` on this machine that order
  did not fit in the time that run 24 had.
* B's floorplan script repeats about 100 lines of the base's
  (`flow/b/floorplan.tcl`), so that nothing of B's reaches the base's
  stage script. The cell-area loop of the
  floorplan and placement stages appears again in
  `flow/b/candidate_report.tcl`, and the drop analysis of `finish.tcl` in
  `flow/b/drop_estimate.tcl`.
* The drop of B's floorplan candidates was judged by the flow's own
  estimate at placement, scaled by the base's ratio of sign-off to
  estimate (run 18), since sign-off's drop check needs the routed design.
  The candidates ran without spare cells.
* Candidate (a) of B's floorplan was stopped at global route (-7.9 ps on
  the core reset's fan-out); a reset distribution that would close it was
  not tried.

* The margins are thin: setup at SS is met by 6.9 ps in the base, 2.4
  ps in `eco1` and 5.9 ps in `eco2`, and hold at FF by 4.0, 4.0 and 2.0
  ps (sign-off, runs 27 and 28). The worst setup path ends on the enable
  of a FIFO read clock gate, whose ICGx8DC asks 82 ps of setup at SS.
* The header FIFO macro's `wmask_in` polarity is not stated in its views.
  We drive it high as a write enable for every bit, and our model assumes
  the same, so the bench cannot catch the opposite polarity.
* Three mutants survive (numbers of the mended RTL). Mutant 108
  (`config_read` inverted in dispatch) changes a register that is only
  read when its value cannot differ; the SBY proof in `tests/proofs`
  stopped undecided at PDR frame 20 at its one-hour limit (`make proof` on
  the mended RTL, run 24), so it is not shown equivalent. Mutant 110 (the
  lane grant's round-robin pointer held) only moves results in time, by up
  to seven cycles in `test=random`, within every order, latency and
  interval rule of the specification, so no test of ours can tell it
  apart. Mutant 9 (a FIFO macro's `wen_in` stuck high) changes nothing
  visible, because the same enable opens that macro's write clock.
* Verilator gives the macro models' X a random fixed value, so the bench
  with X-driving models shows that no consumer relies on held read data,
  not four-state behaviour.
* The bench judges `FIFO_FULL` and `LOST` loosely during random traffic,
  because it cannot see the FIFO. Only the four stalls from an empty block
  in `test=overflow` check the exact boundary (162 frames).
* The sign-off bench takes at most 12 runs, so the loss-end and lost-limit
  parts run at the end of `test=lost` and the ticket-drain part at the end
  of `test=overflow`. The lost-limit part aims a frame at the `clk_mac`
  edge at which a freed queue place reaches capture, found by a search in
  the same run (edge 2). If that aim were off, the part would stop telling
  a full batch of 16,383 apart without failing.
* A dispatched frame's header stays in the FIFO until a lane context
  takes it. Under a long stall with long walks, such headers hold FIFO
  places, so `FIFO_FULL` can come before 64 frames with headers wait in
  the queue. The specification allows it, and the held-block checks in
  `test=overflow` find 162 frames kept.
* With the lost count held at 2^32 - 1 and one more frame lost at the edge
  before a lost-frames write, that frame is counted once more, so one
  `LOST` result too many comes out. It needs more than 2^32 - 1 lost
  frames in one stall, which the interface excludes. No test reaches it.
* `make xcheck` can miss a missing reset on a flop that only steers an
  `if`, because Icarus takes the else branch on an unknown condition.
* A configuration read that returns `0xFFFF` looks like a rejected packet.
  The `rejected` counter tells them apart.
* A walk that ends on `NO_TRANSITION` frees its context one rotation (3
  cycles) later than an accepting walk, and still reads one graph state
  that it does not use. In `eco1` a truncated walk does the same.
* The clock-domain crossing check cannot see inside the FIFO macros, so the
  header words that cross there rest on the bench. Two crossing entries
  name the Gray pointers' top bits by the names synthesis gives them after
  merging them with the binary count.
* Timing slack moves by up to 5 ps between global route and extraction
  on the macros' data pins (hold +10.5 ps at global route, +6.1 ps
  extracted in run 10), so the flow keeps a timing ECO stage after
  routing. Its first clock-leaf split (run 10) named its net like its
  buffer, which stopped every netlist reader until it was renamed.
* The ECO bench cases come in the same patches as the ECO RTL and were not
  written apart from it.
* The ECO patch is proved against the patched netlist before scan. Scan
  connections of a redriven net and of the new flops rest on the ECO
  stage's rules and on the scan shift simulation of each revision.
* The ECO stage sizes its cells on placement parasitics and gives a cell
  that takes over a net of more than eight loads twice the smallest drive.
  It has no timing repair after its route that adds or moves a cell; the
  flavour stage after it (`eco_vt.tcl`) only swaps the threshold-voltage
  flavour of cells already there, so a miss that no flavour mends stays.
  The four hold buffers of `eco2` are written into its patch netlist, two
  of them in series, where the first layout of the patch on the mended
  base missed hold at FF (run 25). The other outer-tag inputs of the
  grown core's layout hold only because the flavour stage made their
  frozen gates and five window flops RVT, which leaves 2.1 to 5.2 ps at
  FF. The patch holds
  150 instances, the limit, so a further hold cell has to replace one of
  them.
* Both ECO revisions route every net again, clock leaves too, so their
  clock slew and fan-out slews are a new draw of the router. As the
  stage routes them here they pass with 10.9 ps of clock slew to spare
  in `eco1` (49.1 ps at TT) and 4.0 ps in `eco2` (56.0 ps), and 14.1 ps
  of slew at SS in `eco2` (305.9 ps, runs 29 and 30). A clean `make
  signoff` of 8f26f97 on two other machines gave layouts that missed
  both limits (74.203 ps at one descriptor-queue register's clock pin in
  `eco1`; 0.3223 ns at 11 pins of `eco2`'s new configuration gates).
  Neither run 29 (clean builds at `THREADS=4` and 8) nor run 30 (the
  last steps of `make signoff` in the ordinary environment) reproduced
  those layouts, B's flow beside the base's was not tried, and their
  cause is not known. The flavour stage now mends a pin over the slew
  limit by a faster flavour of its driver and stops where one is still
  over, and stops on a register over the clock slew limit at TT: a
  revision's clock tree is frozen, and routing one leaf again alone
  stopped the router with DRT-1231 on an untouched pin (run 30), so
  nothing mends a slow leaf. A layout like the reported `eco1` therefore
  stops the stage. The slew mend was run only on a planted fault (`make
  eco-faults`), so it is not shown that it brings a layout like the
  reported `eco2` within the limit.
* The flavour stage judges on the flow's own extraction, which gave
  sign-off's worst slacks of `eco2` to 0.01 ps in run 28. It swaps the
  flavour of flops too; sign-off's frozen check takes a flop's flavour
  as outside the clock tree (a scratch database with one swapped window
  flop passed it, run 28).
* The core's M9 straps are placed from the core's edge and the bumps from
  the die's, so growing the core moved the straps against the bumps and
  six VSS feed points of each design fell off their straps (run 26).
* `eco/eco2_cells.txt` names cells and pins of the frozen `eco1` netlist,
  and three of its pins name repair buffers of run 25's base, which the
  layout of run 26 does not have.
  A change to the base netlist breaks it: the parser stops on a pin that
  is gone, and the patch check on a changed function. The mends renamed
  the cells of every module in synthesis, although most of their RTL is
  unchanged. `flow/scripts/eco_rename.py` carried the 105 named pins over
  by their values under random simulation; it names one pin where several
  nets carry the same values, and picks by rank and name, not by timing.
  Its first choice put eight loads on a dispatch inverter of a 25 ps
  path and missed setup by 50.1 ps (run 25). The pins that replaced it
  were chosen from `eco_rename.py --candidates` and `scripts/pin_slack.tcl`
  (setup, loads and place of each candidate on `eco1`'s final database),
  by reading, not by a rule of the flow.
* The copied-cone method of `eco_diff.py` depends on how synthesis
  restructures the patched RTL. On trial variants of the `eco2` RTL it gave
  117 to 179 gates against the written netlist's 98 (run 15). Those trials
  were run from a scratch copy, not from a make target.
* The design is about 60,000 instances against the 50,000 first planned.
* `flow/scripts/eco_diff.py` expands a cell's function into gates in two
  places, for the runeco problem and for the cone copy.
* The Gray pointer logic of the header FIFO and the descriptor queue, and
  the round-robin pick of the classifier and dispatch, are written twice.
  Each pair could become one module, which would need the RTL and its
  checks run again.
