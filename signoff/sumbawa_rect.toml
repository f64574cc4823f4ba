include = "signoff/sumbawa_rect.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/sumbawa_rect.v"
def = "build/flow/orfs/results/ihp-sg13g2/sumbawa_rect/base/6_final.def"
gds = "build/flow/orfs/results/ihp-sg13g2/sumbawa_rect/base/6_final.gds"

# SIMULATION
# The clock gate cell's model counts each gated clock's edges for the bench's
# idle and count checks, which can't reach into the design. Its function is the
# kit cell's, and it stands for that cell in the RTL, both netlists and the
# mutants.
[sim]
models = ["tb/sg13g2_slgcp_1.v"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { TEST_CONTROLS = "held" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers; accesses are word aligned, so the two low bits select nothing"

# SCAN

# Scan ports in functional mode keep the feature record budget, so that the
# chains' first and last flops stay timed while scan_en is held low.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"

# CROSSINGS

# Resets, functional mode: each reset port reaches only its two-flop reset synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous assertion, release through the two-flop synchronizer u_reset_core on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset, asynchronous assertion, release through the two-flop synchronizer u_reset_apb on pclk"

# Resets, shift mode: test_mode = 1 makes reset_sync pass the ports straight to every register.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the reset ports straight to the registers; the tester drives them in step with the test clocks, and shift mode times them as inputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings_sync.commit_request", "u_settings_sync.snapshot_request", "u_settings_sync.clear_toggle"]
reason = "commit and snapshot request levels, each held until the core acknowledges it or presetn withdraws it, and the statistics-clear toggle, which only a CLEAR_STATS write flips; neither reset changes the toggle or its synchronizer, so the core sees each change once, as one clear"

# clk to pclk: acknowledges and flags into sync_2ff u_settings_sync.u_to_apb, which has no reset.
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_sync.commit_ack", "u_settings_sync.snapshot_ack", "u_settings_sync.core_active", "u_settings_sync.valid_flag", "u_settings_sync.held_flag"]
reason = "commit and snapshot acknowledge levels and the core status flags, each a single register level that presetn does not clear; the held flag rises with the commit acknowledge, and the APB side retires the commit request only at an edge that sees both high, so an rst_n that clears the pair before both have crossed leaves the request pending"

# pclk to clk: the settings image (1,088 bits), frozen while COMMIT is pending (writes get slverr).
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.settings"]
reason = "settings registers do not change while a commit is pending; the core copies them into the staging registers only on accept, which follows the synchronized commit request"

# clk to pclk: the status snapshot, stable from capture until the request falls, rst_n included.
[[crossing]]
scheme = "qualified"
from = ["u_settings_sync.snapshot", "u_settings_sync.snapshot_events"]
reason = "the snapshot is written only on capture and stays stable until the request falls; it has no reset, so rst_n does not change it while the APB side may take it, and the first capture after rst_n comes after the last pclk edge that can still see the old acknowledge; the APB side takes it only after the acknowledge has passed the synchronizer"

# DECKS
# The kit's extra rules run on one core and took over an hour at this size; a
# release run of over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

# RTL COMPARISON
# Synthesis and this comparison name the bits of these unpacked arrays
# differently, so they find no partner and what they feed differs in the random
# runs. The equivalence steps of the flow prove them: the RTL against the
# synthesized netlist, and that netlist against the layout register by register.
[[retimed]]
registers = ["u_distortion.valid_pipe*", "u_reciprocal.valid_pipe*", "u_ekf.operand_a*", "u_ekf.operand_b*"]
reason = "unpacked array registers named differently by synthesis and by the comparison; proved equal by the flow's two equivalence steps"
