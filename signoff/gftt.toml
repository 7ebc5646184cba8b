include = "signoff/gftt.limits.toml"

# the bench is the locked testbench with the margin runs patched in (make bench-src);
# -D design=tests/bench/design_locked.json runs the locked testbench and its ten runs unchanged
design = "$design"

# the final stage by default; an earlier database can stand in for the checks that read one
[vars]
design = "design.json"
pnr = "build/pnr"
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
modes = ["func", "shift"]
reason = "each reset pin drives only two-stage synchronizers: the reset synchronizer of its own domain, and for rst_ring_n also the core's sampler that holds off the ring's handshakes while the ring is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.u_ring.transfer_set"]
gated_by = ["u_config_cdc.u_core.u_ring_sync.stage_2", "u_config_cdc.u_core.u_ring_reset_sync.stage_2"]
reason = "the transfer copy is held while the request is high, and the core loads it only on its synchronized request, never while it sees the ring's reset pin low"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.u_ring.request", "u_config_cdc.u_ring.clear_request"]
reason = "four-phase request and status clear requests, each through a two-stage synchronizer in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.u_core.need", "u_config_cdc.u_core.acknowledge", "u_config_cdc.u_core.clear_acknowledge", "u_config_cdc.u_core.framing_error", "u_config_cdc.u_core.camera_mismatch"]
reason = "need, acknowledge, clear acknowledges and the sticky status levels, each through a two-stage synchronizer in the ring"

[files]
synth = "build/synth/results/asap7/gftt/base/1_2_yosys.v"
odb = "$pnr/$stage.odb"
gds = "$pnr/$stage.gds"
