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
# What these registers feed is compared over the random runs.
[[retimed]]
registers = [
  "access_done", "u_averager.difference_valid", "u_averager.operand_odd", "u_averager.product_odd",
  "u_averager.last_read_forward", "u_averager.record[6]", "u_averager.record[88]", "u_averager.record[170]",
  "u_averager.record[252]", "u_averager.record[334]"]
reason = "merged by synthesis with an equal register (the pipeline valids, access_done, last_read_forward) or found constant (bit 0 of each record's folded mask), so the netlist has no register of these names"

[[retimed]]
registers = [
  "u_compound.operand_prior[0]", "u_compound.operand_prior[1]", "u_compound.operand_prior[2]",
  "u_compound.operand_prior[3]", "u_compound.operand_prior[4]", "u_compound.operand_prior[5]",
  "u_compound.operand_prior[6]", "u_compound.operand_prior[7]", "u_compound.operand_prior[8]",
  "u_compound.operand_prior[9]", "u_compound.operand_prior[10]", "u_compound.operand_prior[11]",
  "u_compound.operand_prior[12]", "u_compound.operand_prior[13]", "u_compound.operand_prior[14]",
  "u_compound.operand_prior[15]", "u_compound.operand_prior[16]", "u_compound.operand_prior[17]",
  "u_compound.operand_prior[18]", "u_compound.operand_prior[19]", "u_compound.operand_prior[20]",
  "u_compound.operand_prior[21]", "u_compound.operand_prior[22]", "u_compound.operand_prior[23]",
  "u_compound.operand_prior[24]", "u_compound.operand_prior[25]", "u_compound.operand_prior[26]",
  "u_compound.operand_prior[27]", "u_compound.operand_prior[28]", "u_compound.operand_prior[29]",
  "u_compound.operand_prior[30]", "u_compound.operand_prior[31]", "u_ifft.partial_ic_low[24]",
  "u_ifft.partial_qc_low[24]", "u_weight.seed6[15]", "u_weight.seed7[15]", "u_weight.seed8[15]",
  "u_weight.seed9[15]", "u_weight.square_i[0]", "u_weight.square_q[0]", "u_weight.square_low_i[0]",
  "u_weight.square_low_q[0]", "u_weight.square_low_i[24]", "u_weight.square_low_q[24]",
  "u_weight.weight_high12_i[24]", "u_weight.weight_low12_i[24]", "u_weight.weight_low12_i[25]",
  "u_weight.weight_low12_q[25]"]
reason = "arithmetic pipeline bits and the compounding engine's prior operand, which synthesis found constant or equal to other registers, so the netlist has no register of these names"

[[retimed]]
registers = [
  "g_bank[0].u_port.next[0]", "g_bank[0].u_port.next[1]", "g_bank[1].u_port.next[0]", "g_bank[1].u_port.next[1]",
  "g_bank[2].u_port.next[0]", "g_bank[2].u_port.next[1]", "g_bank[3].u_port.next[0]", "g_bank[3].u_port.next[1]",
  "u_apb_regs.engine_state[0]", "u_apb_regs.engine_state[1]", "u_apb_regs.engine_state[2]"]
reason = "state machines recoded by synthesis: the bank ports' round-robin pointer and the register file's command engine are one-hot in the netlist (next[2:0], engine_state[3:0])"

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
