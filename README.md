# Sumbawa-RECT

Sumbawa-RECT is the stereo rectifier and extrinsic tracker of an automotive stereo camera
ECU. It takes two 8-bit luma streams of 1,024-pixel lines, maps every output pixel back
into its camera image through a homography and a radial distortion model, and
interpolates it from a 16-line buffer of four SRAM banks per camera. Once a frame an
extended Kalman filter turns the vertical residuals of up to 256 matched point pairs into
a correction of the right camera's rotation and rebuilds the right homography. The block
is one flat level, `sumbawa_rect`, in IHP SG13G2 at 115.2 MHz, with ten kit SRAMs.

![Routed layout, standard cells coloured by unit](doc/layout.png)

The picture is drawn from the final DEF of run S7 (commit 8522acb), the same DEF that
runs S5 and S6 built. Each standard cell is coloured by its unit, as the legend gives,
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

**Signed off.** `make signoff` on a clean clone of 8522acb (run S7) gave SIGNOFF PASS
from the sign-off command, with every check passed and none on an open-items list, and
the project's own scan, four-state and clock checks passed on the same layout.

## Targets and results

Slack is at the slow corner (1.08 V, 125 C) from the sign-off command, with extracted
parasitics and 5% derates. Runs are recorded in `runs/runs.rst`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, setup WNS, slow corner | 8.68 ns, at least 0 | +0.534 ns (func), +7.146 ns (shift), TNS 0 | S7, 8522acb |
| Hold WNS, all corners | 40 ps uncertainty, at least 0 | +0.036 ns at the fast corner, TNS 0 | S7, 8522acb |
| Max transition, capacitance, fanout | 1.5 ns and the kit's limits | 0 pins over | S7, 8522acb |
| Port budgets, uncertainty, derates | as specified | sdc, constrained, exceptions pass | S7, 8522acb |
| Placed timing, func setup WNS, slow corner | at least -0.43 ns (5% of the period) | 0.00 ns (worst slack +0.16 ns), timing-driven placement | P2, 1e086e1 |
| Rectified throughput | 57.6 Mpixel/s per stream | 57.6 | bench `test=workload`, S7 |
| Kalman update latency | at most 24 cycles | 22 | bench `test=workload`, S7 |
| Static IR drop | 3% per rail | 0.06% (0.68 mV), fed along the TopMetal1 straps | S7, 8522acb |
| Hold buffers | under 10% of cell area | 0.89% (1,230 cells) | own clock check on S7 |
| Clock skew among core registers | under 150 ps | 104 ps on clk, 24 ps on pclk | own clock check on S7 |
| Scan chains | eight, flushed | eight chains, 12,587 flops, all shift their pattern | own scan check on S7 |
| DRC (main rules), LVS, antennas, routing | clean | 0 markers, pass, pass, 0 violations | S7, 8522acb |
| Standard cells | 85,635 planned from the units' synthesis at FRAC_BITS 10, set by the coordinate path's operand widths, the filter's 40-bit covariance and the settings crossing (requirements' estimate about 32,000) | 88,313 without buffers and ties, flat synthesis | S7 8522acb, units c4d872f |
| Outline | about 1.6:1, 52% starting utilization | 3,004.8 x 1,882.4 um core, 1.596:1, 55.0% of the core at sign-off | S7, 8522acb |
| Power on the workload | | 84.1 mW, typical corner | S7, 8522acb |
| Bench coverage | 90% of lines and branches | 97.1% and 97.1% | S7 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | S7 |

## Building

The build needs the installed sign-off command `signoff`, OpenROAD-flow-scripts at
`$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Verilator, Yosys, OpenROAD, KLayout and
Python 3 with NumPy. Synthesis, layout, the simulator and the equivalence checker are
named in `tools/`, whose README gives their versions and the step each one runs.
`.ci/run` installs what is missing of make, GNU time (the flow times its stages with it)
and NumPy for the `python3` that make runs, and stops on a missing EDA tool, which it
never installs.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs missing packages, then `make ci` from a clean clone |
| `make ci` | lock check, model tests, bench, coverage and mutants, placement with its checks, equivalence, early sign-off |
| `make place` | synthesis, floorplan and placement, with the placed-design and floorplan checks |
| `make final` | the flow to GDS |
| `make handoff` | views of the base and ECO revisions, each in `build/handoff/REVISION/`: GDS, abstract LEF, netlist, and at the slow, typical and fast corners SPEF, Liberty and the SDC of both modes, which stand alone; needs `ECO_RESULTS` and `ECO_SOURCE` |
| `make handoff-check` | reads each hand-off SDC with the hand-off netlist and SPEF and compares the slack with sign-off's (`build/signoff/full` for the base, `build/signoff/eco` for the ECO) |
| `make placed-timing` | functional setup timing of the placed database |
| `make picture` | the picture of the final layout, cells coloured by unit, in `build/flow/layout.png` |
| `make unit-sizes` | each unit synthesized on its own at FRAC_BITS 10, counted into `runs/unit_sizes.csv` |
| `make checks` | scan shift simulation, four-state simulation and clock figures |
| `make signoff` | the whole sign-off run on the final layout |
| `make model-test` | the coordinate-path precision test and the filter model check |

`build/` holds every result and is never committed. It may be a link to a folder
elsewhere.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `sumbawa_rect` |
| `tb/` | self-checking top-level testbench (twelve runs, listed in `design.json`) |
| `model/` | bit-exact Python reference models and their precision tests |
| `tests/` | inputs and expected outputs the project generates, and the own checks' benches |
| `constraints/` | SDC of the functional and scan shift modes |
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

Nothing is on the sign-off command's open-items list. These are known to be open:

- The design is 2.75 times the requirements' estimate of 32,000 cells. The plan (section
  Sizes and floorplan) sizes it at 85,635 from its units' synthesis: the coordinate path
  (29,407) holds products of about FRAC_BITS + 12 bits for its 1 LSB bound, the filter
  and rebuild (35,075) carry a 40-bit covariance format, and the settings crossing and
  APB registers (13,762) hold the settings image three times. The flat netlist (88,313)
  is 8% under the 96,000 cells that the sign-off size check allows.
- The placed-timing target is met by the timing-driven placer's sizing (P2), not by an
  RTL change. The filter multipliers' first stage, an operand select and a 40 x 12
  partial product, is the longest logic at +0.16 ns as placed, and missed by 2.87 ns with
  the cells as synthesis left them (P1). The signed-off layout S7 is placed this way.
- Timing-driven placement raised the clock power from 13.5 to 17.0 mW (S4 to S5), as the
  tree of `clk` grew from 3,099 to 3,541 buffers. The cause was not analysed.
- The static IR drop is computed with the supply fed along the full length of every
  TopMetal1 strap, as the block's pins. The chip's TopMetal2 grid joins those straps only
  where it crosses them, so the drop at the chip level will be higher than 0.06%.
- Four mutants of the default draw change no output and survive: bit 9 of the saturation
  compare in the rebuild's scaled terms (the compare reads only the sign and bits 23 and
  up), the rebuild's step-11 operand select taken at step 10 (its product reaches a stage
  that nothing captures), feature store write data bit 10 (the left u field, which the
  filter never reads and no register returns), and the rectification clock gate's row
  flag held at 1 (it only keeps the gate open). With another draw (seed 2) the
  all-modules bar is missed, 24 of 30 (17 of 20 in control). Each of its survivors was
  judged by reading the RTL to change no output: a frame timer's tail count and the
  gate's test enable, which only hold the rectification clock gate open, a reset dropped
  from one bit of the reciprocal's tag that a cleared valid bit masks, a synchronizer
  output inverted that gives the same toggles, and two filter terms whose changed values
  are never read. The three control survivors are of the same kinds. None of these was
  proved equivalent by a tool.
- The zero-delay scan shift simulation does not check hold on the shift paths; the
  sign-off command times them in the shift mode.
- The kit's extra DRC rules are left out of the whole run, as a release run of this size
  does, and the drc check reports the metal and active density rules as not checked.
  No fill for density is drawn.
