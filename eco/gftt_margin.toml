include = "signoff/gftt.limits.toml"

# release 1.2: the margin register, patched into release 1.1's routed database
# bench = "locked" runs the locked testbench with its ten runs on the patched RTL
design = "eco/design_$bench.json"

[vars]
bench = "margin"
pnr = "build/eco/pnr"
stage = "6_final"

# reduced views from the approved list
[[corner]]
name = "SS"
lib = ["build/lib/*_SS_nldm_*.lib*"]

[[corner]]
name = "TT"
lib = ["build/lib/*_TT_nldm_*.lib*"]

[[corner]]
name = "FF"
lib = ["build/lib/*_FF_nldm_*.lib*"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/gftt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/gftt_shift.sdc"]

# clock, reset and scan pins in the functional mode, driven like the other pins
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after global placement and ordered by clock arrival after the clock tree is built; scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset pin drives only the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.u_ring.transfer_set"]
gated_by = ["u_config_cdc.u_core.u_ring_sync.stage_2"]
reason = "the transfer copy is held while the request is high, and the core loads it only on its synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.u_ring.request", "u_config_cdc.u_ring.clear_request"]
reason = "four-phase request and status clear requests, each through a two-stage synchronizer in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.u_core.need", "u_config_cdc.u_core.acknowledge", "u_config_cdc.u_core.clear_acknowledge", "u_config_cdc.u_core.framing_error", "u_config_cdc.u_core.camera_mismatch"]
reason = "need, acknowledge, clear acknowledges and the sticky status levels, each through a two-stage synchronizer in the ring"

[files]
synth = "build/eco/synth/results/asap7/gftt/base/1_2_yosys.v"
odb = "$pnr/$stage.odb"
gds = "$pnr/$stage.gds"

# the ECO starts from release 1.1's final database; placed start cells stay where they are, and the clock tree keeps
# its cells, places and sinks apart from the new flops
[frozen]
start = "build/pnr/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch removes the cones of its changed sinks that nothing reads any longer, and adds its new flops to the clock tree"
# written by eco/frozen_except.py: 143 start cells that the patch removes, 73 new flops on the clock tree
except = [
  "_59620_",
  "_59594_",
  "_59570_",
  "_59547_",
  "_59532_",
  "_59514_",
  "_59489_",
  "_90511_",
  "_92170_",
  "place2143",
  "_59619_",
  "place2144",
  "_59593_",
  "place2145",
  "_59569_",
  "place2146",
  "_59546_",
  "place2217",
  "_59531_",
  "place2218",
  "_59513_",
  "place2219",
  "_59488_",
  "_90510_",
  "_92167_",
  "_92169_",
  "_59618_",
  "_59592_",
  "_59568_",
  "_59545_",
  "_59530_",
  "_59512_",
  "_59487_",
  "_90499_",
  "_90509_",
  "_92163_",
  "_92166_",
  "_92168_",
  "_59614_",
  "_59588_",
  "_59567_",
  "_59494_",
  "_59541_",
  "_59526_",
  "_59508_",
  "_59482_",
  "_59486_",
  "_59462_",
  "_90508_",
  "_92164_",
  "_92165_",
  "_59603_",
  "_59613_",
  "_59575_",
  "_59587_",
  "_59559_",
  "_59566_",
  "_59493_",
  "_59535_",
  "_59540_",
  "_59524_",
  "_59525_",
  "_59498_",
  "_59507_",
  "_59474_",
  "_59481_",
  "_90505_",
  "_90507_",
  "_59608_",
  "_59598_",
  "_59602_",
  "_59607_",
  "_59612_",
  "_59572_",
  "_59574_",
  "_59581_",
  "_59582_",
  "_59586_",
  "_59554_",
  "_59558_",
  "_59562_",
  "_59565_",
  "_59533_",
  "_59534_",
  "_59538_",
  "_59539_",
  "_59520_",
  "_59523_",
  "_59501_",
  "_59495_",
  "_59497_",
  "_59506_",
  "_59470_",
  "_59473_",
  "_59477_",
  "_90501_",
  "_90504_",
  "_90506_",
  "_59597_",
  "_59601_",
  "_59604_",
  "_59605_",
  "_59610_",
  "_59611_",
  "_59571_",
  "_59577_",
  "_59580_",
  "_59584_",
  "_59585_",
  "_59552_",
  "_59522_",
  "_59553_",
  "_59505_",
  "_59556_",
  "_59557_",
  "_59560_",
  "_59563_",
  "_59564_",
  "_59516_",
  "_59537_",
  "_59518_",
  "_59480_",
  "_59503_",
  "_59469_",
  "_59472_",
  "_59476_",
  "_90500_",
  "_90503_",
  "_59596_",
  "_59595_",
  "_59600_",
  "_59609_",
  "_59576_",
  "_59579_",
  "_59583_",
  "_59555_",
  "_59536_",
  "_59517_",
  "_59502_",
  "_59471_",
  "_90502_",
  "_59599_",
  "_59578_",
  "u_config_cdc.u_core.config_copy[56]$_SDFFE_PN0P_",
  "u_config_cdc.u_core.config_copy[57]$_SDFFE_PN0P_",
  "u_config_cdc.u_core.config_copy[58]$_SDFFE_PN0P_",
  "u_config_cdc.u_core.config_copy[59]$_SDFFE_PN0P_",
  "u_config_cdc.u_core.config_copy[60]$_SDFFE_PN0P_",
  "u_config_cdc.u_core.config_copy[61]$_SDFFE_PN0P_",
  "u_config_cdc.u_core.config_copy[62]$_SDFFE_PN0P_",
  "u_config_cdc.u_core.config_copy[63]$_SDFFE_PN0P_",
  "u_config_cdc.u_ring.transfer_set[56]$_DFFE_PP_",
  "u_config_cdc.u_ring.transfer_set[57]$_DFFE_PP_",
  "u_config_cdc.u_ring.transfer_set[58]$_DFFE_PP_",
  "u_config_cdc.u_ring.transfer_set[59]$_DFFE_PP_",
  "u_config_cdc.u_ring.transfer_set[60]$_DFFE_PP_",
  "u_config_cdc.u_ring.transfer_set[61]$_DFFE_PP_",
  "u_config_cdc.u_ring.transfer_set[62]$_DFFE_PP_",
  "u_config_cdc.u_ring.transfer_set[63]$_DFFE_PP_",
  "u_config_regs.committed_set[56]$_SDFFE_PN0P_",
  "u_config_regs.committed_set[57]$_SDFFE_PN0P_",
  "u_config_regs.committed_set[58]$_SDFFE_PN0P_",
  "u_config_regs.committed_set[59]$_SDFFE_PN0P_",
  "u_config_regs.committed_set[60]$_SDFFE_PN0P_",
  "u_config_regs.committed_set[61]$_SDFFE_PN0P_",
  "u_config_regs.committed_set[62]$_SDFFE_PN0P_",
  "u_config_regs.committed_set[63]$_SDFFE_PN0P_",
  "u_config_regs.margin[0]$_SDFFE_PN0P_",
  "u_config_regs.margin[1]$_SDFFE_PN0P_",
  "u_config_regs.margin[2]$_SDFFE_PN0P_",
  "u_config_regs.margin[3]$_SDFFE_PN0P_",
  "u_config_regs.margin[4]$_SDFFE_PN0P_",
  "u_config_regs.margin[5]$_SDFFE_PN0P_",
  "u_config_regs.margin[6]$_SDFFE_PN0P_",
  "u_config_regs.margin[7]$_SDFFE_PN0P_",
  "u_pixel_input.frame_margin[0]$_SDFFE_PN0P_",
  "u_pixel_input.frame_margin[1]$_SDFFE_PN0P_",
  "u_pixel_input.frame_margin[2]$_SDFFE_PN0P_",
  "u_pixel_input.frame_margin[3]$_SDFFE_PN0P_",
  "u_pixel_input.frame_margin[4]$_SDFFE_PN0P_",
  "u_pixel_input.frame_margin[5]$_SDFFE_PN0P_",
  "u_pixel_input.frame_margin[6]$_SDFFE_PN0P_",
  "u_pixel_input.frame_margin[7]$_SDFFE_PN0P_",
  "u_suppress.decision_in_margin$_DFF_P_",
  "u_suppress.margin_low[0]$_DFF_P_",
  "u_suppress.margin_low[1]$_DFF_P_",
  "u_suppress.margin_low[2]$_DFF_P_",
  "u_suppress.margin_low[3]$_DFF_P_",
  "u_suppress.margin_low[4]$_DFF_P_",
  "u_suppress.margin_low[5]$_DFF_P_",
  "u_suppress.margin_low[6]$_DFF_P_",
  "u_suppress.margin_low[7]$_DFF_P_",
  "u_suppress.margin_low[8]$_DFF_P_",
  "u_suppress.margin_x_end[0]$_DFF_P_",
  "u_suppress.margin_x_end[10]$_DFF_P_",
  "u_suppress.margin_x_end[11]$_DFF_P_",
  "u_suppress.margin_x_end[1]$_DFF_P_",
  "u_suppress.margin_x_end[2]$_DFF_P_",
  "u_suppress.margin_x_end[3]$_DFF_P_",
  "u_suppress.margin_x_end[4]$_DFF_P_",
  "u_suppress.margin_x_end[5]$_DFF_P_",
  "u_suppress.margin_x_end[6]$_DFF_P_",
  "u_suppress.margin_x_end[7]$_DFF_P_",
  "u_suppress.margin_x_end[8]$_DFF_P_",
  "u_suppress.margin_x_end[9]$_DFF_P_",
  "u_suppress.margin_y_end[0]$_DFF_P_",
  "u_suppress.margin_y_end[10]$_DFF_P_",
  "u_suppress.margin_y_end[1]$_DFF_P_",
  "u_suppress.margin_y_end[2]$_DFF_P_",
  "u_suppress.margin_y_end[3]$_DFF_P_",
  "u_suppress.margin_y_end[4]$_DFF_P_",
  "u_suppress.margin_y_end[5]$_DFF_P_",
  "u_suppress.margin_y_end[6]$_DFF_P_",
  "u_suppress.margin_y_end[7]$_DFF_P_",
  "u_suppress.margin_y_end[8]$_DFF_P_",
  "u_suppress.margin_y_end[9]$_DFF_P_",
]

# targets of the ECO, from the patch's counts in the specification
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 143

[[goal]]
figure = "cells_added"
max = 1960
