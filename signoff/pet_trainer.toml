# Sign-off configuration of the flat pet_trainer level
include = ["signoff/pet_trainer.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/pet_trainer/1_synth.v"
odb = "build/pet_trainer/6_final.odb"
gds = "build/pet_trainer/6_final.gds"

# Hand-off views, rebuilt by make views
[[rebuilt]]
committed = "views/pet_trainer.lef"
built = "build/pet_trainer/views/pet_trainer.lef"

[[rebuilt]]
committed = "views/pet_trainer_*.lib"
built = "build/pet_trainer/views/pet_trainer_*.lib"

# Kit SRAMs, views read from the kit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "the registers are word-aligned, so the byte address bits are ignored, and every protection type is accepted"

# Registers without a partner
# Synthesis left no register of these names, having merged each with an equal register or found it
# constant, so what they feed is compared over the random runs.
[[retimed]]
registers = ["u_averager.record[6]", "u_averager.record[88]", "u_averager.record[170]", "u_averager.record[252]",
  "u_averager.capture_tag[6]", "access_done",
  "u_weight.seed6[15]", "u_weight.seed7[15]", "u_weight.seed8[15]", "u_weight.seed9[15]"]
reason = "removed or merged by synthesis, so the netlist has no register of these names"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason = "request and acknowledge of the APB bridge's four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.access_addr", "u_apb_bridge.access_wdata", "u_apb_bridge.access_strb", "u_apb_bridge.access_write"]
reason = "held in apb_pclk for the whole request and taken in clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_rdata", "u_apb_bridge.response_error"]
reason = "written in clk before the acknowledge rises and taken in apb_pclk only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
to = ["u_core_reset_sync.*", "u_apb_bridge.u_apb_reset_sync.*"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop reset synchronizer in each domain that uses the reset"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_apb_bridge.u_core_state_sync.first_stage"]
modes = ["func"]
reason = "the core reset as data into apb_pclk, through a two-flop synchronizer whose output alone the APB side's refusal, launch and completion use"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive during shift"

# Scan
# The RTL has the scan ports, with scan_out tied low and scan_in unread. The flow stitches the chains
# after placement, so the layout is compared with the RTL with scan_en held low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flip-flops and chains are inserted by the flow after synthesis"
