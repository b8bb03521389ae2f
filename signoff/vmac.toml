include = ["signoff/vmac.limits.toml", "signoff/vmac_bumps.toml"]
design = "designs/vmac.json"
patience = 4

[files]
synth = "build/flow/vmac/results/asap7/vmac/base/1_2_yosys.v"
odb = "build/flow/vmac/results/asap7/vmac/base/6_final.odb"
gds = "build/flow/vmac/results/asap7/vmac/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the spine's chains after global placement; the RTL reads no spine scan_in and ties those scan_out low"

# Inputs that the unit reads nowhere, as the interface specification (doc/interface.rst) states
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "HTRANS bit 0 tells SEQ from NONSEQ and BUSY from IDLE; the slave handles each pair alike and reads bit 1 alone (doc/interface.rst, Registers)"

[[allow]]
what = "unread_input"
names = ["op_data[0]", "op_data[1]", "op_data[2]", "op_data[3]", "op_data[4]", "op_data[5]", "op_data[6]", "op_data[7]", "op_data[8]", "op_data[9]", "op_data[10]", "op_data[11]", "op_data[12]", "op_data[13]", "op_data[14]", "op_data[15]", "op_data[16]", "op_data[17]", "op_data[18]", "op_data[19]", "op_data[20]", "op_data[21]", "op_data[22]", "op_data[23]", "op_data[24]", "op_data[25]", "op_data[26]", "op_data[27]", "op_data[28]", "op_data[29]", "op_data[30]", "op_data[31]", "op_data[32]", "op_data[33]", "op_data[34]", "op_data[35]", "op_data[36]", "op_data[37]", "op_data[38]", "op_data[39]"]
reason = "bits 39:0 of the operation word are reserved and ignored (doc/interface.rst, Operation word)"

# Clock-domain crossings
# Each reset is asynchronous at its port and enters its domain through a two-stage
# synchronizer. The AHB bridge hands a request from hclk to clk and the answer back by a
# request and acknowledge pair, each through a synchronizer, and the words that travel with
# them are held until the other side has taken them.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.first_stage"]
modes = ["func"]
reason = "the core reset is asynchronous at the port and reaches the clk registers through a two-stage synchronizer and a distribution register"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb.u_fabric.u_hresetn_sync.first_stage"]
modes = ["func"]
reason = "the fabric reset is asynchronous at the port and reaches the hclk registers through a two-stage synchronizer"

# Shift mode leaves scan_en free, so the synchronizers' functional inputs are traced in that mode
# too. The resets enter through the same two-stage synchronizers as in the functional mode.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.first_stage"]
modes = ["shift"]
reason = "with scan_en free in shift mode, the core reset reaches the clk registers through the same two-stage synchronizer and distribution register as in the functional mode"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb.u_fabric.u_hresetn_sync.first_stage"]
modes = ["shift"]
reason = "with scan_en free in shift mode, the fabric reset reaches the hclk registers through the same two-stage synchronizer as in the functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_rst_n"]
to = ["u_ahb.u_fabric.u_core_reset_sync.first_stage"]
reason = "the fabric side learns through a two-stage synchronizer whether the core is out of reset, and answers ERROR while it is not"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_fabric.req", "u_ahb.u_regs.ack"]
reason = "request and acknowledge levels of the register handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_fabric.req_write", "u_ahb.u_fabric.req_wdata", "u_ahb.u_fabric.req_index"]
reason = "held from the request until its acknowledge returns, and taken into clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_regs.ack_rdata"]
reason = "held from the acknowledge until the next request, and taken into hclk only on the synchronized acknowledge"

# Power from the FIR workload of the bench, in which every slice computes. The static drop is
# fed at the bump points of signoff/vmac_bumps.toml, an assumed 50 um grid for each rail.
[power]
workload = "test=fir"

[[mode]]
name = "func"
sdc = ["constraints/vmac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vmac_shift.sdc"]

[timing]

# Scan ports in functional mode leave a quarter of their clock's period outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.227]
output_ns = [0.0, 0.227]

# Shift mode runs every clock at 10 ns and leaves a quarter of it outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# The hardened slice, from the views that the slice flow writes
[vars]
slice_views = "build/flow/vmac_slice/views"

[[macro]]
name = "vmac_slice"
lef = "$slice_views/vmac_slice.lef"
gds = "$slice_views/vmac_slice.gds"
lib = { slow = "$slice_views/vmac_slice_slow.lib", typical = "$slice_views/vmac_slice_typical.lib", fast = "$slice_views/vmac_slice_fast.lib" }
