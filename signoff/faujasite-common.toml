# Faujasite-LIC design settings for sign-off
#
# Every configuration of the block includes these, the metal fix's as well as
# the main one.
include = "signoff/faujasite.limits.toml"
# Time-outs are eight times the tool's own: in run signoff-16 the register
# check, which passes in 20 minutes alone (check-11, the same netlist and
# RTL), ran for 93 minutes beside the other checks and then paired no register
# of the RTL's arrays.
patience = 8

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The two-port macro's model carries a check of the data sheet's rule that
# both ports never access one address in a cycle with a write on either.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
         "tb/sram_2p_port_check.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_block.acknowledge"]
reason = "register-port handshake levels, each taken through a two-flop synchronizer on the other side"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_address", "u_register_port.request_write_data", "u_register_block.read_data"]
reason = "request fields and read data are held from before the request rises until after the acknowledge falls, and are read only after the synchronized level"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted at once and released through a two-flop reset synchronizer in its own domain"

[[retimed]]
registers = ["u_lane[0].u_unit.u_coder.flush_carry_q", "u_lane[1].u_unit.u_coder.flush_carry_q", "u_lane[0].u_unit.u_fifo.byte_run_q", "u_lane[1].u_unit.u_fifo.byte_run_q"]
reason = "Synthesis names the bits of the one-bit unpacked array flush_carry_q (rtl/arithmetic_coder.sv line 58) by element, so its flush_carry_q[s] holds the carry of stream s, while the rtl check reads the RTL through slang, which packs that array with element 0 as its top bit, so that the check pairs the carry of stream s with the netlist register of stream 7 - s. The byte_run_q registers (rtl/lane_fifo.sv line 118) are the only other registers that read these carries, through flush_run (rtl/arithmetic_coder.sv line 308), and no register is changed in value or polarity. make equivalence pairs the registers by function and proves the final netlist equal to the RTL at every output from reset (doc/verification.rst)."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; test_mode low also holds the registered scan enable low"

# Workload for power and IR drop: the sustained coding of the noisiest scene in
# func. Shift-mode IR runs again with -D power_workload="test=shift,seed=1"
# -D power_mode=shift -D power_from=shift_from_ns -D power_to=shift_to_ns.
[vars]
power_workload = "test=workload"
power_mode = "func"
power_from = "power_from_ns"
power_to = "power_to_ns"

[power]
workload = "$power_workload"
mode = "$power_mode"
from_ns = "$power_from"
to_ns = "$power_to"
# The supply enters at the six TopMetal1 tap pins of each rail, three on the
# north edge and three on the south edge, at their centres (flow/pdn.tcl).
sources.VDD = [["TopMetal1", 528.01, 2306.57], ["TopMetal1", 1610.0, 2306.57], ["TopMetal1", 2691.99, 2306.57], ["TopMetal1", 528.01, 12.0], ["TopMetal1", 1610.0, 12.0], ["TopMetal1", 2691.99, 12.0]]
sources.VSS = [["TopMetal1", 554.01, 2306.57], ["TopMetal1", 1636.0, 2306.57], ["TopMetal1", 2717.99, 2306.57], ["TopMetal1", 554.01, 12.0], ["TopMetal1", 1636.0, 12.0], ["TopMetal1", 2717.99, 12.0]]
