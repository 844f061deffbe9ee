include = "signoff/dge_8bank.limits.toml"
design = "design_8bank.json"

# The start is the eight-bank level's scanned netlist, written after the scan stitch and before
# clock tree and repair, so equivalence is proved against it.
[files]
synth = "build/dge_8bank/global/dge_scan.v"
odb = "build/dge_8bank_trim/final.odb"
gds = "build/dge_8bank_trim/final.gds"

# FROZEN NETLIST
[frozen]
start = "build/dge_8bank/global/dge_scan.v"
keep = ["logic", "ports"]
reason = "the trimmed eight-bank revision is re-placed and re-routed from the eight-bank level's scanned netlist with its chains as stitched, so only sizes, buffers and the clock tree may differ, and the ports stay as they are"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dge_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the start netlist holds the eight-bank level's scan flops, swapped after its floorplan and stitched by location after its global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["ack_core_reg", "g_type_buffer[*].type_buffer.ack_sync.d_reg", "g_type_buffer[*].type_buffer.core_up_reg", "g_type_buffer[*].type_buffer.read_gray[*]_reg", "g_type_buffer[*].type_buffer.write_gray[*]_reg", "reg_port.req_core_reg"]
reason = "register request and acknowledge, the buffer handshake flags and the Gray record pointers, each through a two-flop dge_sync"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_reset_sync.capture_reg"]
reason = "the chip asserts the core reset asynchronously; it is synchronized in clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_dma_n"]
to = ["dma_reset_sync.capture_reg"]
reason = "the chip asserts the DMA reset asynchronously; it is synchronized in dma_clk"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["cfg_reset_sync.capture_reg"]
reason = "the chip asserts the register port reset asynchronously; it is synchronized in cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["read_hold[*]_reg"]
to = ["reg_rdata[*]_reg"]
reason = "read data are held while the core's acknowledge is high, and the cfg side loads them only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["command_address[*]_reg", "command_data[*]_reg", "command_write_reg", "regs.g_type[0].enable_register.d_reg"]
reason = "the register command is held while the request is high, and the core acts on it only after the synchronized request; one data bit takes the name of the register input it feeds"

# FLUSH COUNTER BENCH
# A drop counter's bit 22 is set only after 2^22 events, and the buckets pass at most one record
# in four core cycles, so this run takes about 16.8 million core cycles. Only the coverage and
# mutants checks run it, and -D counter_flush_drops=N shortens it.
[vars]
counter_flush_drops = 4194368        # 2^22 + 64

[[extra_bench]]
top = "dge_counter_tb"
files = ["tb/dge_tb_pkg.sv", "tests/counter/dge_counter_tb.sv"]
plusargs = ["+flush_drops=$counter_flush_drops"]

# HASH BENCH
# The signature is only compared with other signatures, so a fault that flips one signature bit
# in every digest shows at no port of the block. This bench drives dge_hash alone and checks its
# index and signature against typed-in CRC results. Signoff plants its mutants only in a
# flattened copy of dge, which this bench never instantiates, so `make hash-bench` runs it on
# its own as well, and the fault below plants the surviving CRC-40 constant-slot mutant in the
# RTL and must make that target fail.
[[extra_bench]]
top = "dge_hash_tb"
files = ["tests/hash/dge_hash_tb.sv"]

[[fault]]
patch = "tests/faults/crc40_constant.patch"
command = "make hash-bench"
says = "BENCH FAIL"

# COVERAGE
[[coverage.exclude]]
module = "dge_reg_port"
text = ["end else if (!ack_synced) begin"]
reason = "GUARD waits in its last cycle only while ack_synced is still high. req_core is low from the edge that enters GUARD, ack_core follows req_core within three clk_core cycles (2.8 ns), and ack_synced follows within two cfg_clk cycles, so ack_synced is low before the fourth GUARD cycle ends. Only a clk_core period above about 3.3 ns could keep it high, and the specification's clock is 0.941 ns. Both arms of the line are left out, because an exclusion matches whole source lines."

# GOALS
[[goal]]
figure = "die_area_um2"              # trimmed outline: 192.402 x 109.62 um bounding box, the eight-bank level's 219.24 um width less the 26.838 um strip, 21,091.1 um2
max = 21092
