# Sumbawa-RECT

Sumbawa-RECT is the stereo rectifier and extrinsic tracker of an automotive stereo camera
ECU. It takes two 8-bit luma streams of 1,024-pixel lines, maps every output pixel back
into its camera image through a homography and a radial distortion model, and
interpolates it from a 16-line buffer of four SRAM banks per camera. Once a frame an
extended Kalman filter turns the vertical residuals of up to 256 matched point pairs into
a correction of the right camera's rotation and rebuilds the right homography. The block
is one flat level, `sumbawa_rect`, in IHP SG13G2 at 115.2 MHz, with ten kit SRAMs.

![Routed layout, standard cells coloured by unit](doc/layout.png)

The picture is drawn from the final DEF of run C1 (md5 c4650972...), the base of release
1.3. Each standard cell is coloured by its unit, as the legend gives,
and the wiring and the power grid are left out. The ten SRAMs are outlined in white. The
left camera's banks lie north, the right camera's south and the two feature banks under
the left group, and the line buffers' own logic sits in the channel between their two bank
rows. The rest of the logic fills the central band and the east part.

In the flat DEF only registers and SRAMs keep the unit's instance name as a prefix, so
every other cell is given the unit of the nearest register or SRAM whose data it feeds.
Grey cells feed no data pin (clock, reset and scan enable trees, output buffers and
antenna diodes). The other units are the pass-through, frame timers, output stages,
reset synchronizers and clock gates. `make picture` draws it with KLayout from the final
DEF, or from the DEF named by `PICTURE_DEF`.

**Release 1.3 (commit ea7bdaf, run R8).** Run R8, `make signoff` on a clean clone of
ea7bdaf with an empty home folder and an empty build folder, built the base, the ECO
revision, the low-power derivative and its B stepping and gave SIGNOFF PASS from the
sign-off command with `--release` on all four, each compared with its record. Its four
final DEFs are those of C1 to C4 byte for byte (c4650972..., 96327df9..., 52e13b48...,
d5a9ac9f...). The project's checks, the crossing checks among them, passed on all four
layouts, and the hand-off views of all four were built and checked against their
sign-off runs and flat timing (`runs/r8_release_run.rst`). Release 1.3 carries the port
behaviour that the interface specification states for a commit followed by `rst_n`,
CLEAR_STATS and SETTINGS_VALID across `presetn`, FRAME_COUNT, a `feat_last` at the end
of a pass and the status snapshot at `rst_n`, in all four configurations, laid out in
runs C1 to C4 (`runs/c1_respin.rst`).

**Release 1.2 (commit 60f1a18, run R6).** One `make signoff` on a clean clone of 60f1a18,
with an empty home folder and an empty build folder, built the base, the ECO revision,
the low-power derivative and its B stepping `sumbawa_rect_lp_eco`, and gave SIGNOFF PASS
from the sign-off command with `--release` on all four, each compared with its record.
The four final DEFs are those of S7 (014fdc98...), E3 (c92e8d64...), L5 (116817a4...)
and B1 (b0eff341...) byte for byte. The project's checks passed on the four layouts, and
the hand-off views of all four were built and checked against their sign-off runs and
flat timing (`runs/r6_release_run.rst`). 1.2 adds to 1.1 the B stepping (B1), the
hand-off views of the derivative and the B stepping (H3, H4), the derivative's changed
modules as patches of the base's files (L6), its five clock-gated units proved equal to
the base's (L7), and the clock skew stage's tap found in the tree (L8); the derivative's
layout is L5's.

**Release 1.1 (commit e0bde88, run R5).** The base, the ECO revision and the low-power
derivative gave SIGNOFF PASS from the sign-off command with `--release` on a clean clone
of e0bde88 with an empty home folder and an empty build folder, each compared with its
record, and their three final DEFs are those of S7 (014fdc98...), E3 (c92e8d64...) and
L5 (116817a4...) byte for byte. The project's checks passed on all three layouts, and
the hand-off views of the base and the ECO revision were built and checked. The
machine's disk filled during the derivative's sign-off run, so that run, the
derivative's checks and the hand-off views were run again by hand in the same clone with
the commands that `make signoff` runs for them; R5 is a release run in two parts, not
one make call (`runs/r5_release_run.rst`).

**Signed off, release 1.0.1 (commit e039c20).** Both revisions are signed off at that
commit. Run R3, `make signoff` on a clean clone of e039c20 with an empty home folder and
an empty build folder, built the base and the ECO revision from the RTL to GDS in one
call and gave SIGNOFF PASS from the sign-off command with `--release` on each, the base
at the base limits and the ECO revision at the ECO limits, with every check passed, the
figures equal to the record and no check of either configuration on the open-items list.
The project's scan, four-state and clock checks passed on both layouts, the ECO's
equivalence proof on its own, and the hand-off views of both were built, checked against sign-off and
compared arc by arc with flat timing. 1.0.1 adds to 1.0 the bench's clock gate checks
(M2), nominal hand-off Liberty views (H2), the power split by unit (W1) and the record
of the extra-rules DRC runs (D1, D2). Its layouts are those of 1.0: both final DEFs
equal those of S7 (base, 8522acb) and E3 (ECO, 988683d) byte for byte, so the figures
below name those runs. The commits after e039c20 add the low-power derivative in files,
settings and targets of its own, and `make signoff` now builds and judges it after the two
revisions. Their RTL, constraints, sign-off configurations, layout settings and hooks
are as at e039c20; the Makefile, the flow's make include and the project's checks gained
the derivative's variant and checks, and the base's final DEF, rebuilt on the edited
flow, stayed 014fdc98. `runs/r3_release.rst` has the run.

Release 1.0 (commit ca98194, run R1, records at 7adc8fb) signed off the same layouts
with the bench before M2.

## The two revisions

The ECO revision carries the aging guard band of the B stepping: 60 ps of hold
uncertainty in place of 40 ps, and a 1.0 ns transition limit in place of 1.5 ns. It is
a scripted stage on the base's routed database (`make eco`). The base's RTL, constraints
and flow stay as they are, and the ECO's constraints are the base's with the patch in
`eco/` applied to a copy under `build/eco/source`. The stage times the base against the
ECO limits at every corner, repairs slew and hold with every base cell locked, reroutes
only the changed nets, fills, and writes its own final views in a flow variant of its
own. Its sign-off configuration, `signoff/sumbawa_rect_eco.toml`, freezes the logic, the
clock tree, pins, ports, outline and the TopMetal1 grid against the base's final DEF, and
proves the ECO netlist equal to the base's synthesized netlist. `runs/e0_eco_repair.rst`
has the measurement and the runs.

## Low-power derivative (release 1.1)

A third configuration, `signoff/sumbawa_rect_lp.toml`, builds a low-power derivative of
the base for release 1.1, with a power goal of 60 mW on the workload. It keeps the base's
ports, modes, constraints, outline, pin and SRAM places and grid, and passes the same
bench. Each module that it changes is kept as a patch against the base's file in
`rtl/lp/`. make applies the patches without fuzz to copies in `build/lp/rtl`, which
`design_lp.json` lists, so the base and ECO revision build from exactly their released
files. It adds 13 clock gates (the settings crossing, the APB settings image, the
statistics counters and the coordinate generator's row-start registers), reads only the
line buffer banks that a pixel needs, and builds its clock tree with leaves of up to
eight sinks.
`make lp-final` builds it into `build/lp/flow`, with the Liberty files that sign-off
reads (its flow ends detailed routing with a clock skew stage of its own,
`flow/lp/clock_skew.tcl`), `make lp-signoff` runs its whole sign-off and the project's checks, and
`make signoff` does both with the other three configurations. The plan's section Low-power derivative
(release 1.1) specifies it.

A base edit away from a patch's changed lines reaches the derivative, and one within
three lines of them stops the derivative's build until the patch is mended. To change a
module of the derivative, edit its copy in `build/lp/rtl`, which make leaves read-only,
and run `make lp-patches`. make stops on a copy that was edited and not written back.

![Routed layout of the derivative, standard cells coloured by unit](doc/layout_lp.png)

The picture is drawn from the derivative's final DEF of run C3 (md5 52e13b48...), the
derivative of release 1.3, as the base's above.

Run L3 (`runs/l3_low_power_signoff.rst`), the first whole sign-off run of the
derivative, passed the sign-off command, but the project's clock check read 162 ps of
`clk` skew against the plan's 150 ps, and fourteen trial layouts with other tree and
repair settings came to 151 ps at best (L4). One gated branch decided it: the tree
builder clocked the settings crossing's snapshot gate one stage below its siblings. Run
L5 (`runs/l5_derivative_clock_skew.rst`) adds a clock skew stage after detailed routing:
the snapshot gate gets a tap of its own from the net that clocks its siblings, and the
34 leaves that arrive more than 130 ps before the latest register get a buffer each.
The clock check then reads 128 ps. L5's whole sign-off run with `--record` gave SIGNOFF
PASS at 52.46 mW on the workload, 31.60 mW under the base's 84.05 mW (W1) against the
31.90 mW that the plan expected, with every timing, slew, IR, bench, coverage and mutant
figure within its limits; the project's checks and the flow's equivalence proofs pass
on its layout. The figures in its column below are those of release 1.3 (C3).

`make lp-rtl-eqcheck` proves the five units whose only change is clock gating (the
settings crossing, the APB registers, the coordinate generator, the feature store and the
filter) equal to the base's units with the equivalence checker, by way of both versions'
synthesized netlists, with `scan_en` held at 0 and each library clock gate read as the
enable of its flip-flops. In run L7 (`runs/l7_derivative_rtl_equivalence.rst`) all fifteen
proofs ended equivalent in 2 minutes, and the netlist proofs paired every register one to
one, all by name except 898 of the settings crossing's, which the derivative renames. The
filter's RTL proofs leave registers free. The line buffer and the fetch change the SRAM
reads by design and are covered by the bench alone. `make lp-checks` runs the target.

## B stepping of the derivative (release 1.2)

A fourth configuration, `signoff/sumbawa_rect_lp_eco.toml`, is the derivative's B
stepping. It carries the aging guard band as the ECO revision does for the base (60 ps of
hold uncertainty, a 1.0 ns transition limit, the constraints of `eco/` applied) and keeps
the derivative's power goal of 60 mW. `make lp-eco` repairs the derivative's released
routed database in the flow variant `lp_eco` of `build/lp/flow`, with the rules of
`eco/eco.mk` that make the base's ECO revision. The stage stops unless the derivative's
final DEF has the released md5, 52e13b48... (C3). Its repair (`eco/repair_modes.tcl`)
times both modes at once at the slow and fast corner, because the functional constraints
leave the shift-mode removal of `rst_n` into the core reset synchronizer untimed. It keeps
every cell of the derivative locked, adds hold buffers on the data and reset paths at the
endpoint's side and slew buffers, and routes only the changed nets. The stage fails unless
its measurement of the finished layout shows no negative setup or hold slack and no net
over the slew limit in either mode at any corner. `make lp-eco-checks` and
`lp-eco-eqcheck` run the project's checks and the two equivalence proofs on it. The
plan's section B stepping of the derivative (release 1.2) gives the starting point by
class and the repair per class.

Run B1 (`runs/b1_derivative_b_stepping.rst`) added 41 cells (24 hold buffers, one of them
on the `rst_n` branch to the synchronizer, and 17 slew buffers), moved and resized none,
and rerouted their nets without a violation. Its whole sign-off run with `--record` gave
SIGNOFF PASS. The figures in its column below are those of release 1.3 (C4).
`doc/layout_lp_eco.png` is the picture of C4's final DEF (md5 d5a9ac9f...), drawn as the
others by `make picture`; it shows C3's placement, since no cell moved.

## Targets and results

The figures are those of release 1.3. Each run named in a cell is one of C1 to C4: their
layouts and record runs are those of 22fd7e3, with the project's checks on them
(`runs/c1_respin.rst`, and 4b1172b and 2fa5f79 for the derivative's flow and the B
stepping's stage). The release run R8 (ea7bdaf) gave every sign-off figure of the table
again, equal to its record, on the same four final DEFs, and the same project's checks;
the power tables by unit are R8's. Every row is met, except the kit's extra DRC rules,
which are open.
Slack is at the slow corner (1.08 V, 125 C) from the sign-off command, with extracted
parasitics and 5% derates. Runs are recorded in `runs/runs.rst`.

| Target | Specification | Base | ECO revision | Low-power derivative | Derivative, B stepping |
|---|---|---|---|---|---|
| Core clock, setup WNS, slow corner | 8.68 ns, at least 0 | +0.891 ns (func), +7.140 ns (shift), TNS 0 (C1) | +0.891 ns (func), +7.140 ns (shift), TNS 0 (C2) | +0.915 ns (func), +6.563 ns (shift) (C3) | +0.915 ns (func), +6.563 ns (shift) (C4) |
| Hold WNS, all corners | base 40 ps, ECO 60 ps of uncertainty, at least 0 | +0.016 ns at the fast corner, a feature store SRAM data pin, TNS 0 (C1) | +0.054 ns at the fast corner, a feature store SRAM data pin, TNS 0 (C2) | +0.022 ns at the fast corner, SRAM data (C3) | +0.030 ns at the fast corner, SRAM data (C4) |
| Max transition, capacitance, fanout | base 1.5 ns, ECO 1.0 ns, and the kit's limits | 0 pins over (C1) | 0 pins over, worst slew 0.944 ns (C2) | 0 pins over (C3) | 0 pins over, worst slew 0.939 ns (C4) |
| Port budgets, uncertainty, derates | as specified | sdc, constrained, exceptions pass (C1) | sdc, constrained, exceptions pass (C2) | sdc, constrained, exceptions pass (C3) | sdc, constrained, exceptions pass (C4) |
| ECO moved cells | at most 4% of the start layout's standard cells (the base's 111,555, the derivative's 103,857) | not applicable | 0 moved, 0 resized, 37 buffers added (4 hold, 33 slew); at most 4,462 may move (C2) | not applicable | 0 moved, 0 resized, 51 buffers added (20 hold, 31 slew); at most 4,154 may move (C4) |
| No function change | proved equal to the frozen RTL | equiv and rtl pass (C1) | equiv, rtl and frozen pass (C2); both proofs of `make eco-eqcheck` pass | equiv and rtl pass (C3); the flow's two proofs and the 5 unit proofs pass | equiv, rtl and frozen pass (C4); both proofs of `make lp-eco-eqcheck` pass |
| Placed timing, func setup WNS, slow corner | at least -0.43 ns (5% of the period) | 0.00 ns (worst slack +0.30 ns), timing-driven placement (`make placed-timing` on C1's placement) | as the base | not read | not applicable |
| Rectified throughput | 57.6 Mpixel/s per stream | 57.6 (bench `test=workload`, C1) | 57.6 (C2) | 57.6 (C3) | 57.6 (C4) |
| Kalman update latency | at most 24 cycles | 22 (C1) | 22 (C2) | 22 (C3) | 22 (C4) |
| Static IR drop | 3% per rail | 0.065%, fed along the TopMetal1 straps (C1) | 0.065% (C2) | 0.055% (C3) | 0.055% (C4) |
| Hold buffers | under 10% of cell area | 0.80%, own clock check on C1 | 0.80%, own clock check on C2 | 0.52%, own clock check on C3 | 0.53%, own clock check on C4 |
| Clock skew among core registers | under 150 ps | 105 ps on clk, 50 ps on pclk (C1) | 105 ps, 50 ps (C2) | 131 ps on clk with the clock skew stage, 78 ps on pclk (C3) | 131 ps, 78 ps, the derivative's tree (C4) |
| Scan chains | eight, flushed | eight chains, 12,698 flops, all shift their pattern (C1) | the same (C2) | eight chains, 12,704 flops, all shift their pattern (C3) | the same (C4) |
| DRC (main rules), LVS, antennas, routing | clean | 0 markers, pass, pass, 0 violations (C1) | 0 markers, pass, pass, 0 violations (C2) | 0 markers, pass, pass, 0 violations (C3) | 0 markers, pass, pass, 0 violations (C4) |
| Standard cells | 85,609 planned from the units' synthesis at FRAC_BITS 10, set by the coordinate path's operand widths, the filter's 40-bit covariance and the settings crossing (requirements' estimate about 32,000) | 88,380 without buffers and ties, flat synthesis (C1) | the base's netlist and 37 buffers | 83,110 without buffers and ties (C3) | the derivative's netlist and 51 buffers |
| Outline | about 1.6:1, 52% starting utilization; die at most 5,770,000 um2 | 3,024.96 x 1,905.12 um die (5,762,912 um2), 3,004.8 x 1,882.4 um core, 1.596:1, 54.8% of the core, the outline of 1.2 (C1) | the same outline, 54.8% (C2) | the base's die and core, 53.7% (C3) | the derivative's (C4) |
| Power on the workload | no limit; the derivative at most 60 mW | 82.17 mW, typical corner (C1), by unit in `runs/power_by_unit.csv` (R8) | 82.17 mW (C2) | 53.17 mW, typical corner (C3), by unit in `runs/power_by_unit_lp.csv` (R8) | 53.17 mW, typical corner (C4) |
| Bench coverage | 90% of lines and branches | 97.2% and 97.2% (C1) | 97.2% and 97.2% (C2) | 97.2% and 97.1% (C3) | 97.2% and 97.1% (C4) |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 (C1) | 27 of 30, 20 of 20 (C2) | 27 of 30, 20 of 20 (C3) | 27 of 30, 20 of 20 (C4) |
| Kit's extra DRC rules | clean | open: not run on 1.3; on 1.2, 91 of 272 rules clean, 181 without a result after 3 to 5.5 hours (D1 on R1's GDS, D2 on R3's) | open: not run on 1.3; on 1.2 as the base (D1, D2) | not run | not run |

## Building

The build needs the installed sign-off command `signoff`, OpenROAD-flow-scripts at
`$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Verilator, Yosys, OpenROAD, KLayout,
sby with Yices for the snapshot proof, and Python 3 with NumPy. Synthesis, layout, the simulator and the equivalence checker are
named in `tools/`, whose README gives their versions and the step each one runs.
`.ci/run` installs what is missing of make, GNU time (the flow times its stages with it)
and NumPy for the `python3` that make runs, and stops on a missing EDA tool, which it
never installs.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs missing packages, then `make ci` from a clean clone |
| `make ci` | lock check, ECO configuration and patch, model tests, bench, coverage and mutants, the derivative's bench and the crossing checks of both designs (`make lp-function`, `make crossing-checks`), mutant proofs, placement with its checks, equivalence, early sign-off |
| `make lp-function` | reads the derivative's two configurations, runs its bench and its crossing checks |
| `make place` | synthesis, floorplan and placement, with the placed-design and floorplan checks |
| `make final` | the flow to GDS |
| `make handoff` | views of the base, the ECO revision, the low-power derivative (`lp`) and its B stepping (`lp_eco`), each in `build/handoff/REVISION/`: GDS, abstract LEF, netlist, and at the slow, typical and fast corners SPEF, Liberty and the SDC of both modes, which stand alone; `make handoff-REVISION` builds one revision's; needs `ECO_RESULTS` and `ECO_SOURCE` |
| `make handoff-check` | reads each hand-off SDC with the hand-off netlist and SPEF and compares the slack with sign-off's (`build/signoff/full` for the base, `build/signoff/eco` for the ECO, `build/signoff/lp/full` and `build/signoff/lp_eco/full` for the derivative and its B stepping) |
| `make handoff-arcs` | compares the arcs of each hand-off Liberty view with flat timing of the same netlist and SPEF at the slow and fast corners |
| `make placed-timing` | functional setup timing of the placed database |
| `make picture` | the picture of the final layout, cells coloured by unit, in `build/flow/layout.png` (`build/lp/flow/layout.png` with `FLOW_VARIANT=lp`) |
| `make unit-sizes` | each unit synthesized on its own at FRAC_BITS 10, counted into `runs/unit_sizes.csv` |
| `make checks` | scan shift simulation, four-state simulation and clock figures |
| `make snapshot-check` | the bench's run `+test=reset_core +snapshot_reset` inside `tests/snapshot_crossing_tb.sv`, which checks on the design's own registers that the status snapshot holds from its capture until the APB side's request falls, `rst_n` included; fails on the RTL of 1.2 |
| `make snapshot-proof` | the property proof of the status snapshot on the configuration's `settings_sync`, with sby and Yices, in the harness of `tests/formal`; fails on the RTL of 1.2 |
| `make snapshot-reset-check` | the asynchronous pins of every snapshot flop of the synthesized netlist traced to a constant; fails on the RTL of 1.2 |
| `make commit-metastable-check` | the bench's `commit_reset +commit_rounds` five times, with `tests/sync_2ff_delayed.sv` in place of the synchronizer, which holds picked bits one edge late; fails on the RTL of 1.2 |
| `make crossing-checks` | the snapshot crossing check and the three checks above; `make signoff` runs them on both designs beside the sign-off runs |
| `make eco` | the ECO revision on the base's routed database, with its measurements before and after |
| `make signoff` | the release run: checks free disk space, builds the base, the ECO revision, the derivative and its B stepping, runs the whole release run of the sign-off command on each, one after another, makes the project's checks on all four layouts and the hand-off views of all four beside them at a lower priority, then checks the views and splits the B stepping's power by unit; times, peak memory and disk use go to `build/release` |
| `make lp-rtl` | the derivative's changed modules, the base's files with the patches of `rtl/lp/` applied, in `build/lp/rtl`; every target of the derivative that reads its RTL makes them first, and a sign-off run of the derivative started by hand needs them |
| `make lp-patches` | writes the patch of each copy in `build/lp/rtl` that was edited, against the base's file |
| `make lp-final` | the low-power derivative to GDS, in `build/lp/flow` (`make lp-synth`, `lp-place`, `lp-cts` and `lp-route` stop earlier) |
| `make lp-signoff` | the derivative alone: its whole release run of the sign-off command and `make lp-checks` |
| `make lp-checks` | on the derivative: the clock gate check of its synthesized netlist, the flow's equivalence proofs, `make lp-rtl-eqcheck`, and the scan, four-state, clock gate and clock checks of its final layout, and its crossing checks |
| `make lp-eco` | the derivative's B stepping on its released routed database, in the flow variant `lp_eco` of `build/lp/flow`, with its measurements before and after (`lp-eco-measure-base`, `lp-eco-repair`, `lp-eco-finish` and `lp-eco-measure` are its steps) |
| `make lp-eco-checks`, `make lp-eco-eqcheck` | on the B stepping: moved cells, the clock gate, scan, four-state and clock checks, and the two equivalence proofs against the derivative's synthesized netlist |
| `make lp-eco-power` | the power split by unit of the derivative and of its B stepping from their sign-off runs, side by side, in `build/power_compare_lp_eco` |
| `make lp-rtl-eqcheck` | equivalence of the derivative's five clock-gated units with the base's, unit by unit, into `build/lp/rtl_equivalence` |
| `make drc-extra` | the sign-off command's drc check alone on each revision with the kit's extra rules, from a copy of its configuration that differs only in `[decks]` |
| `make power-by-unit` | sign-off's power figure of the base split by group, unit and clock domain, into `build/power/` and `runs/power_by_unit.csv`; with `POWER_LAYOUT=lp` that of the derivative, into `build/power_lp/` and `runs/power_by_unit_lp.csv`, and with `POWER_LAYOUT=lp_eco` that of its B stepping |
| `make power-compare` | the two power splits side by side, by unit and by group, into `build/power_compare/` |
| `make signoff-record` | the whole sign-off run on each of the four configurations with `--record`, which writes `runs/signoff.csv` |
| `make model-test` | the coordinate-path precision test and the filter model check |
| `make mutant-proofs` | equivalence of the surviving mutants in `tests/mutants` to the RTL |

The crossing checks stand beside the sign-off bench, which may not reach into the
design: a two-state simulation at the ports cannot show a torn snapshot read or a
synchronizer that resolves an edge late, so these checks read the snapshot registers
themselves or replace the synchronizer with a late model (`runs/c5_repair_checks.rst`).

`build/` holds every result and is never committed. It may be a link to a folder
elsewhere.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `sumbawa_rect`; in `rtl/lp/` the derivative's patches |
| `tb/` | self-checking top-level testbench (twelve runs, listed in `design.json`) |
| `model/` | bit-exact Python reference models and their precision tests |
| `tests/` | inputs and expected outputs the project generates, and the own checks' benches |
| `constraints/` | SDC of the functional and scan shift modes |
| `eco/` | the ECO revision: constraint patch, measurement and repair scripts, make rules |
| `flow/` | layout flow settings and hooks: floorplan, pins, grid, scan, clock tree |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |
| `doc/` | plan, interface specification, integration notes and design review |
| `tools/` | tool-specific scripts and command lines |

## Status

The RTL was frozen at fbb0faa. From there on an RTL change names the report, review or
failing test that calls for it in its commit message.

The block is one flat level, so flat timing across a hierarchy does not apply: the
sign-off command times the whole layout flat.

## Open items and weaknesses

`signoff/pending` lists the extra DRC rules, which have no result on 1.2 and were not run
on 1.3. These are known to be open:

- The design is 2.76 times the requirements' estimate of 32,000 cells. The plan (section
  Sizes and floorplan) sizes it at 85,609 from its units' synthesis: the coordinate path
  (29,407) holds products of about FRAC_BITS + 12 bits for its 1 LSB bound, the filter
  and rebuild (35,232) carry a 40-bit covariance format, and the settings crossing and
  APB registers (13,491) hold the settings image three times. The flat netlist of 1.3
  (88,380, C1) is 8% under the 96,000 cells that the sign-off size check allows.
- The placed-timing target is met by the timing-driven placer's sizing (P2), not by an
  RTL change. The filter multipliers' first stage, an operand select and a 40 x 12
  partial product, is the longest logic at +0.16 ns as placed, and missed by 2.87 ns with
  the cells as synthesis left them (P1). The layouts of 1.2 (S7) and 1.3 (C1) are placed
  this way.
- Timing-driven placement raised the clock power from 13.5 to 17.0 mW (S4 to S5), as the
  tree of `clk` grew from 3,099 to 3,541 buffers. The placer spread each clock net's
  registers, and the tree's 50 um cluster diameter, not the fanout limit of 8, then held
  the leaves to about four sinks (plan, section Low-power derivative, Clock tree). The
  released revisions keep that tree; the derivative builds its own.
- The static IR drop is computed with the supply fed along the full length of every
  TopMetal1 strap, as the block's pins. The chip's TopMetal2 grid joins those straps only
  where it crosses them, so the drop at the chip level will be higher than 0.06%.
- Mutant survivors (M2): the bench now counts the edges of the three gated clocks
  through a model of the clock gate cell named under `[sim]` in both sign-off
  configurations, because the sign-off command refused a bound checker as a reach into
  the design. The model replaces the kit's model of that cell in the RTL runs, the
  gate-level runs and the mutants. The default draw leaves three survivors (a
  saturation compare bit proved equivalent, a feature store data bit that nothing
  reads, and a rebuild operand select whose product nothing captures), and seed 2 leaves
  six, of which one is proved equivalent and five are judged by reading
  (`runs/m2_gate_checks.rst`). The gate rules for commits, shadow takes, cut passes and
  `scan_en` at 1 are not checked cycle by cycle.
- The RTL bench fails from Verilator's random start (`+verilator+rand+reset+2`) in 8
  of 24 starts, in cycles 0 to 2. The sign-off command does not start RTL runs that
  way, and gate-level runs from random starts pass. In every failing start a reset
  synchronizer's output starts at 0, so the registers reset by it see no falling edge
  and keep their random values until their first clock edge, which the low level would
  prevent in silicon (run `randreset` in M2). This is a pattern, not a proof.
- The zero-delay scan shift simulation does not check hold on the shift paths; the
  sign-off command times them in the shift mode.
- The layout flow and the ECO time with the kit's Liberty files in `libs.ref`, while the
  sign-off command reads the flow platform's copies, a later release with other tables.
  The hand-off views use the platform's. Both revisions pass at sign-off, but the ECO's
  own measurement read setup 20 to 24 ps and slow-corner hold up to 35 ps below
  sign-off's, partly for this reason and partly because the layout tool's extraction
  carries 2.4% more capacitance than sign-off's.
- The ECO revision's hold repair aims 30 ps past the limit only at the ends that lie
  within 30 ps of it, so other ends keep what the base gave them: E3 kept 41 ps at the
  fast corner, and C2 54 ps.
- The hand-off Liberty views are nominal on every arc (H2). The `feat_valid` hold arc
  asks 41 ps (slow) and 17 ps (fast) more than flat timing, because the layout tool
  times one a22oi gate faster than OpenROAD. It errs on the safe side and is listed.
- The kit's extra DRC rules are left out of the release run. D1 and D2 ran them in drc
  checks of their own: the main rules and 91 of the 272 extra rules are clean on both
  revisions. The latch-up tie rules LU.c and LU.c1 and one part of 179 rules had no
  result, after over five hours in D1 and three to five hours in D2, flat on one core;
  one of their checks alone had not ended after 23 minutes (`runs/d2_extra_rules.rst`).
  The drc check reports the metal and active density rules as not checked, and no fill
  for density is drawn.
- The clock network and register clock pins draw 46.8 of the 84.1 mW of 1.2 (W1); on
  1.3 the base's tree and clock gates draw 2.27 mW less (C1 record). The
  settings crossing's 2,755 registers and the APB registers run on free clocks and load
  in under 0.1% of cycles.

Release 1.3 has these open:

- Its records in `runs/signoff.csv` are those that C1 to C4's record runs wrote under the
  respin's names, renamed when the repairs were folded in; R8 compared with them and
  found every figure equal. R8's hand-off checks ran with a line of `flow/handoff.mk`
  changed during the run (d4034cd), and R7's by hand after its make call had stopped on
  that fault.
- FRAME_COUNT's repair keeps the pixel tag's 10-bit row through nine stages, 111 flops in
  each configuration. The derivative's workload power rose by 0.71 mW (C3), while the
  base's fell by 1.88 mW with its new layout, whose clock tree draws 2.27 mW less (C1).
  A row count in each output stage would need about 20 flops; it was not tried.
- The base's hold slack at the fast corner is +16 ps (C1) against 1.2's +36 ps (S7), on
  a feature store SRAM data pin; the limit holds, and its ECO revision has +54 ps. Its
  worst static drop is 0.065% against 0.057%.
- The statistics-clear toggle and its synchronizer into the core take no reset, so a
  four-state start needs both resets applied together for about three `pclk` edges
  before the toggle is known. The bench and the four-state check start that way.
- The snapshot proof models no delay and covers the `clk` side only, with `scan_en` held
  low; that the APB side samples only between the acknowledge and the fall of its
  request is the crossing waiver's reason, not proved. The reset check reads the
  synthesized netlist, not the final one (C5).
- The commit check's late bits start after the test's file events and reach only its 32
  rounds, because the file part's either-way window for a commit with `rst_n` after it
  is drawn for the nominal synchronizer latency. Its model delays the first stage by one
  edge and nothing else, and draws with one seed (C5).
- The hand-off notes of its views keep the fixed paragraphs of 1.2, so they give the
  `feat_valid` hold arc of 1.2 (41 ps at the slow corner) where 1.3's base asks 42 ps,
  and the derivative's 37 ps where 1.2's asked 32 ps (C1 record).
- The power tables by unit (`runs/power_by_unit.csv` and `runs/power_by_unit_lp.csv`)
  are those of R8's base and derivative; the ECO revision's and the B stepping's are not
  committed, and the B stepping's stays in the build folder of the release run.

The low-power derivative has these open:

- Its `clk` skew of 131 ps (C3) is reached only by a clock skew stage after routing,
  whose rule the plan gives (section Low-power derivative, Clock tree), and which
  delays 170 leaves on C3. The tree builder alone gave 151 ps at best (L4).
- Sign-off's own clock skew figure reads 179 ps on L5, with no limit, where the project's
  clock check reads 128 ps. Both take the same 11,106 `clk` register pins at the slow
  corner, and neither carries the derates. Sign-off's own extraction adds 25 ps and its
  12% more capacitance at the slow corner another 26 ps (L8,
  `runs/l8_skew_tap_from_tree.rst`). Only the project's check holds the plan's 150 ps,
  and it times the slow cells with nominal wires.
- Its hold slack at the fast corner is +22 ps on SRAM data (C3), and was +20 ps on L5 (a
  reset removal in the shift mode), where the base of 1.2 had +36 ps.
- The `settings_clear` gate enable in the settings crossing can rise without a clock
  edge if `presetn` is asserted again within two `pclk` edges of its release. The plan
  reasons that harmless; no test covers it.
- Of the feature store's statistics only the drop counter is gated; the record and write
  counters still run on the free clock.
- A base edit to one of the eight modules that the derivative patches, if it lies away
  from the patch's changed lines, is built into the derivative with no review of how
  it meets the derivative's change. Only the derivative's own bench, proofs and
  sign-off run judge it (run L6).
- Its sign-off configuration is a copy of the base's with its own design and files, and
  its flow settings type the base's die and core figures.
- Two of each camera's four read-enable bits always take the same value; synthesis keeps
  them as six more flops than the base has.
- Two survivors of the seed-2 mutant draw lie in its own fetch (`rd_addr_l` loading in
  the other camera's cycles); they change the address of deselected SRAMs only, as judged
  by reading, without a proof.
- Its hand-off views and those of its B stepping were first checked against the record
  runs of L5 and B1 (H3, H4), and then in the release run R6 against its own sign-off
  runs.

The B stepping of the derivative has these open:

- The release run took 4.7 hours in R6 and 2.4 hours in R7 and R8, since the four
  sign-off runs go one after another: one run's processes hold up to 27.1 GB (B1), so two
  do not fit in the machine's memory together.
- Its hold slack at the fast corner is +30 ps, on SRAM data pins in both modes (B1). The
  repair aimed 30 ps past the limit only at the 17 ends that lay under that margin, so
  other ends keep what the derivative gave them.
- The stage's own measurement reads the SRAM data pins about 15 ps lower than sign-off
  (-11 ps against about +4 ps on L5 at 60 ps), so it repairs a few more ends than sign-off
  would need; after the repair both read the same hold to 1 ps.
- The repair times both modes in one session of the layout tool, four scenes of two
  modes at two corners; the measurement that judges it times them one mode and one
  corner a session, as sign-off does.
