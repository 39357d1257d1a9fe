include = ["signoff/gfd_top.limits.toml", "signoff/gfd_top.power.toml"]
design = "designs/gfd_top.json"
patience = 4

[files]
synth = "build/gfd_top/1_synth.v"
odb = "build/gfd_top/6_final.odb"
gds = "build/gfd_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gfd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gfd_top.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "gfd_bank"
lef = "build/gfd_bank/views/gfd_bank.lef"
gds = "build/gfd_bank/views/gfd_bank.gds"
lib = { slow = "build/gfd_bank/views/gfd_bank_ss.lib", typical = "build/gfd_bank/views/gfd_bank_tt.lib", fast = "build/gfd_bank/views/gfd_bank_ff.lib" }

# scan ports in func, where the chains stand still
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each raw reset enters only its own two-flop synchronizer (u_core_reset on clk, u_apb_reset on pclk), which samples it as data"

# outputs and inputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["res0_status[3]", "res1_status[3]", "res2_status[3]", "res3_status[3]"]
reason = "the result code takes the values 0 to 5 only (interface specification, Result status), so the top bit of its four is always 0"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "the registers are 32-bit words, and the interface specification ignores PADDR bits 1:0"

# apb handshake
[[crossing]]
scheme = "synchroniser"
from = ["request", "core_ack", "core_seen", "core_up"]
reason = "four-phase handshake: the APB side's request enters u_config.u_request_sync, and the core's acknowledge, its registered copy of the synchronized request and its out-of-reset flag enter u_apb.u_sync"

[[crossing]]
scheme = "qualified"
from = ["request_addr", "request_write", "request_wdata"]
gated_by = ["u_config.request_sync"]
reason = "address, direction and write data are loaded only while the request is low and u_apb.seen_sync and u_apb.ack_sync are low, so they stay unchanged from before the request rises until the core's copy of the request is seen low again, and an APB reset does not withdraw a request that the core has not yet seen"

[[crossing]]
scheme = "qualified"
from = ["core_rdata", "core_error"]
gated_by = ["u_apb.ack_sync"]
reason = "read data and error flag are written only in the cycle the acknowledge rises or while it is low, and hold until the core has seen the request withdrawn; the core never raises the acknowledge in a cycle that sees the request low, and the APB side takes them only behind the synchronized acknowledge of a request it raised and has not withdrawn"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after floorplanning"

# the bump grid's feed points are in the included power file
[power]
workload = "test=workload"
