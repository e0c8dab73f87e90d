# Release 1.3: release 1.2 with its SYNC block, core reset crossings, payload buffers and header room
# repaired, laid out again by the grade's flow from release 1.1's RTL with the patch of release 1.3,
# at 1.0 ns, in release 1.0's outline, pins and supply straps
include = "signoff/txs_1ghz.limits.toml"
name = "txs_repair"
design = "repair/design.json"

# A flat level of over 100,000 cells: every tool gets three times its usual time
patience = 3

# The grade's flow in release 1.3's own build folder
[files]
synth = "build/repair/flow/results/asap7/txs/1ghz/1_2_yosys.v"
odb = "build/repair/flow/results/asap7/txs/1ghz/6_final.odb"
gds = "build/repair/flow/results/asap7/txs/1ghz/6_final.gds"

# Release 1.3 takes release 1.0's place in a chip: the same ports, pin shapes and order, outline, and
# M8 and M9 straps with their supply points. These are all made in release 1.0's floorplan stage
# (pins placed FIRM, the M8 and M9 mesh), and its later stages route on M1 to M7 only, so its
# floorplan database is read here. Routing release 1.0 again needs the machine's memory alone for
# about two hours.
[frozen]
start = "build/flow/results/asap7/txs/base/2_floorplan.odb"
reason = "release 1.0's ports, pins, outline and M8/M9 mesh are fixed in its floorplan database and no later stage of its flow changes them"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

# The parent feeds each rail on its M9 straps at points about 45 um apart, seven across and four up,
# VSS between the VDD columns, as its bumps or its own grid reach the block.
[power]
sources.VDD = [
  ["M9", 9.56, 40.0], ["M9", 52.76, 40.0], ["M9", 95.96, 40.0], ["M9", 139.16, 40.0], ["M9", 182.36, 40.0], ["M9", 225.56, 40.0], ["M9", 268.76, 40.0],
  ["M9", 9.56, 85.0], ["M9", 52.76, 85.0], ["M9", 95.96, 85.0], ["M9", 139.16, 85.0], ["M9", 182.36, 85.0], ["M9", 225.56, 85.0], ["M9", 268.76, 85.0],
  ["M9", 9.56, 130.0], ["M9", 52.76, 130.0], ["M9", 95.96, 130.0], ["M9", 139.16, 130.0], ["M9", 182.36, 130.0], ["M9", 225.56, 130.0], ["M9", 268.76, 130.0],
  ["M9", 9.56, 175.0], ["M9", 52.76, 175.0], ["M9", 95.96, 175.0], ["M9", 139.16, 175.0], ["M9", 182.36, 175.0], ["M9", 225.56, 175.0], ["M9", 268.76, 175.0],
]
sources.VSS = [
  ["M9", 29.16, 40.0], ["M9", 72.36, 40.0], ["M9", 115.56, 40.0], ["M9", 158.76, 40.0], ["M9", 201.96, 40.0], ["M9", 245.16, 40.0], ["M9", 288.36, 40.0],
  ["M9", 29.16, 85.0], ["M9", 72.36, 85.0], ["M9", 115.56, 85.0], ["M9", 158.76, 85.0], ["M9", 201.96, 85.0], ["M9", 245.16, 85.0], ["M9", 288.36, 85.0],
  ["M9", 29.16, 130.0], ["M9", 72.36, 130.0], ["M9", 115.56, 130.0], ["M9", 158.76, 130.0], ["M9", 201.96, 130.0], ["M9", 245.16, 130.0], ["M9", 288.36, 130.0],
  ["M9", 29.16, 175.0], ["M9", 72.36, 175.0], ["M9", 115.56, 175.0], ["M9", 158.76, 175.0], ["M9", 201.96, 175.0], ["M9", 245.16, 175.0], ["M9", 288.36, 175.0],
]

# The functional constraints take the core period from TXS_CORE_PERIOD (ps), and every core_clk
# figure follows it
[[mode]]
name = "func"
sdc = ["constraints/txs_func.sdc"]
vars = { TXS_CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/txs_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan chains are stitched on the placed database. The RTL declares the scan ports and ties
# scan_out low, and scan_en and scan_mode are held at 0 in the functional mode.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted on the placed database by the flow"

# Inputs that the interface leaves unread
[[allow]]
what = "unread_input"
names = ["pe_req_data[96]", "pe_req_data[97]", "pe_req_data[98]", "pe_req_data[99]", "pe_req_data[100]", "pe_req_data[101]", "pe_req_data[102]", "pe_req_data[103]", "pe_req_data[104]", "pe_req_data[105]", "pe_req_data[106]", "pe_req_data[107]", "pe_req_data[108]", "pe_req_data[109]", "pe_req_data[110]", "pe_req_data[111]", "pe_req_data[112]", "pe_req_data[113]", "pe_req_data[114]", "pe_req_data[115]", "pe_req_data[116]", "pe_req_data[117]", "pe_req_data[118]", "pe_req_data[119]", "pe_req_data[120]", "pe_req_data[121]", "pe_req_data[122]", "pe_req_data[123]", "pe_req_data[124]", "pe_req_data[125]", "pe_req_data[126]", "pe_req_data[127]"]
reason = "a header takes bits 95 to 0 of the request word, and the block computes the CRC-16 and link control word that the rest of a header packet carries"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "registers are 32 bits wide and word-addressed, so the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are handled alike and IDLE and BUSY alike, so only bit 1 decides a transfer"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["port*_fifo.rd_gray", "port*_fifo.wr_gray", "port*_fifo.rd_ptr[2]", "port*_fifo.wr_ptr[2]", "port*_gearbox.phy_status_q", "port*_gearbox.underrun_toggle", "u_ahb_bridge.acknowledge_toggle", "u_ahb_bridge.request_toggle", "u_regs.lane_clock_enable"]
reason = "two-flop synchronizers: Gray FIFO pointers (synthesis merged the top bit of each binary pointer with its Gray bit), PHY status, underrun and bridge toggles, and the lane clock enables"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "pipe_rst_n", "hresetn"]
to = ["u_core_reset_sync.stage", "u_pipe_reset_sync.stage", "u_hclk_reset_sync.stage"]
reason = "each reset pin asserts its domain's synchronizer asynchronously and is released through two flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset_sync.stage[1]", "u_hclk_reset_sync.stage[1]", "u_pipe_reset_sync.stage[1]"]
reason = "a domain's reset state reaches the other domains only through their own two-flop synchronizers; the core's asserts those of the pipe and AHB domains asynchronously, and a second two-flop synchronizer there retimes it"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.hold_write", "u_ahb_bridge.hold_wdata", "u_ahb_bridge.hold_addr"]
to = ["u_ahb_bridge.req_write", "u_ahb_bridge.req_wdata", "u_ahb_bridge.req_addr"]
reason = "the bridge holds an AHB request until the core side has taken it, and the core side loads it when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.core_rdata"]
to = ["u_ahb_bridge.hrdata"]
reason = "read data is held in the core domain until the synchronized acknowledge toggle lets the AHB side load it"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.acknowledge_error"]
to = ["u_ahb_bridge.state", "u_ahb_bridge.hresp", "u_ahb_bridge.hreadyout", "u_ahb_bridge.hrdata"]
reason = "the error mark of an acknowledge changes only together with the acknowledge toggle, and the AHB side reads it only once the synchronized toggle has changed"

[[crossing]]
scheme = "qualified"
from = ["port*_fifo.g_entry[*].stored"]
to = ["port*_gearbox.header", "port*_gearbox.rest", "port*_gearbox.word"]
reason = "a FIFO word is read only after the synchronized Gray write pointer has passed it, and is not written again until the synchronized read pointer has"
