include = ["signoff/ofp.limits.toml", "signoff/ofp.power.toml"]
design = "design.json"

[files]
synth = "build/ofp/synth/ofp_synth.v"
odb = "build/ofp/final.odb"
gds = "build/ofp/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ofp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofp_shift.sdc"]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "rst_smp_n"
modes = ["func"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "evt_ready"
modes = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn", "rst_smp_n"]
to = ["u_ahb_slave.u_core_reset_sync.meta", "u_async_fifo.u_core_reset_sync.meta", "u_regs.u_host_reset_sync.meta", "u_async_fifo.u_smp_reset_sync.meta"]
modes = ["func"]
reason = "each reset enters another domain only through a two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "hresetn", "rst_smp_n"]
modes = ["func"]
reason = "each reset is used directly in its own domain, because the chip releases it synchronously to that domain's clock; the release is timed there by recovery and removal against the reset's input delay (doc/interface.rst, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_async_fifo.write_pointer", "u_async_fifo.write_binary[3]", "u_async_fifo.read_pointer", "u_async_fifo.read_binary[3]"]
reason = "Gray-coded FIFO pointers into two-stage synchronizers; bit 3 keeps the name of its binary twin"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bridge_req", "u_regs.bridge_ack"]
reason = "request and acknowledge toggles of the AHB bridge"

[[crossing]]
scheme = "qualified"
from = ["u_async_fifo.entry"]
reason = "FIFO words are read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_addr", "u_ahb_slave.bridge_write", "u_ahb_slave.bridge_wdata", "u_regs.bridge_rdata", "u_regs.bridge_error"]
reason = "bridge words are held from before their toggle until the other side answers"

[[allow]]
what = "constant_output"
names = ["evt_data[57]", "evt_data[58]", "evt_data[59]", "evt_data[60]", "evt_data[61]", "evt_data[62]"]
reason = "reserved bits of the event word, driven 0 (doc/interface.rst, Event stream)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave without bursts needs only htrans[1] to tell a transfer from IDLE or BUSY"

# runs beyond the twelve of design.json
[[extra_bench]]
top = "ofp_tb"
files = ["tb/ofp_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=resetrandom +seed=12", "+test=resetrandom +seed=13 +period_ns=11.3"]

[[rebuilt]]
committed = "views/ofp.lef"
built = "build/ofp/handoff/ofp.lef"

[[rebuilt]]
committed = "views/ofp_*.lib"
built = "build/ofp/handoff/ofp_*.lib"
