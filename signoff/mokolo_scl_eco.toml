include = "signoff/mokolo_scl.limits.toml"
name = "mokolo_scl_eco"
design = "design.json"
patience = 4

# the base's build and the revision's last round; a single round is judged with -D eco=build/eco/round_N
[vars]
base = "build/mokolo_scl"
eco = "build/eco"

[files]
synth = "$base/1_synth.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# core clock of the revision at 1.41 GHz, with the base's setup uncertainty
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7092
uncertainty_ns = [0.008, 0.022]

# pixel stream and write master: inputs 40% of the revision's period, outputs 50%
[[timing.port]]
name = ["s_axis_*", "m_axi_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 50.0]

[[goal]]
figure = "period_ns"
max = 0.7092

# the revision is made on the base's routed database: logic, pins, outline and clock tree stay, and so do the
# supply layers above the signal layers
[frozen]
start = "$base/6_final.def"
keep = ["logic", "pins", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "timing ECO rounds resize cells, change thresholds and add or move buffers on the routed base"

# the block is fed by bumps on the M9 mesh: one every other strap (43.2 um) and every 45 um up it, the rails
# staggered, each as five points over 16 um of its strap as under a pad of that size
[power]
workload = "test=workload +period_ns=0.7092"
sources.VDD = [["M9", 8.96, 12.0], ["M9", 8.96, 16.0], ["M9", 8.96, 20.0], ["M9", 8.96, 24.0], ["M9", 8.96, 28.0], ["M9", 52.16, 12.0], ["M9", 52.16, 16.0], ["M9", 52.16, 20.0], ["M9", 52.16, 24.0], ["M9", 52.16, 28.0], ["M9", 95.36, 12.0], ["M9", 95.36, 16.0], ["M9", 95.36, 20.0], ["M9", 95.36, 24.0], ["M9", 95.36, 28.0], ["M9", 138.56, 12.0], ["M9", 138.56, 16.0], ["M9", 138.56, 20.0], ["M9", 138.56, 24.0], ["M9", 138.56, 28.0], ["M9", 181.76, 12.0], ["M9", 181.76, 16.0], ["M9", 181.76, 20.0], ["M9", 181.76, 24.0], ["M9", 181.76, 28.0], ["M9", 224.96, 12.0], ["M9", 224.96, 16.0], ["M9", 224.96, 20.0], ["M9", 224.96, 24.0], ["M9", 224.96, 28.0], ["M9", 8.96, 57.0], ["M9", 8.96, 61.0], ["M9", 8.96, 65.0], ["M9", 8.96, 69.0], ["M9", 8.96, 73.0], ["M9", 52.16, 57.0], ["M9", 52.16, 61.0], ["M9", 52.16, 65.0], ["M9", 52.16, 69.0], ["M9", 52.16, 73.0], ["M9", 95.36, 57.0], ["M9", 95.36, 61.0], ["M9", 95.36, 65.0], ["M9", 95.36, 69.0], ["M9", 95.36, 73.0], ["M9", 138.56, 57.0], ["M9", 138.56, 61.0], ["M9", 138.56, 65.0], ["M9", 138.56, 69.0], ["M9", 138.56, 73.0], ["M9", 181.76, 57.0], ["M9", 181.76, 61.0], ["M9", 181.76, 65.0], ["M9", 181.76, 69.0], ["M9", 181.76, 73.0], ["M9", 224.96, 57.0], ["M9", 224.96, 61.0], ["M9", 224.96, 65.0], ["M9", 224.96, 69.0], ["M9", 224.96, 73.0], ["M9", 8.96, 102.0], ["M9", 8.96, 106.0], ["M9", 8.96, 110.0], ["M9", 8.96, 114.0], ["M9", 8.96, 118.0], ["M9", 52.16, 102.0], ["M9", 52.16, 106.0], ["M9", 52.16, 110.0], ["M9", 52.16, 114.0], ["M9", 52.16, 118.0], ["M9", 95.36, 102.0], ["M9", 95.36, 106.0], ["M9", 95.36, 110.0], ["M9", 95.36, 114.0], ["M9", 95.36, 118.0], ["M9", 138.56, 102.0], ["M9", 138.56, 106.0], ["M9", 138.56, 110.0], ["M9", 138.56, 114.0], ["M9", 138.56, 118.0], ["M9", 181.76, 102.0], ["M9", 181.76, 106.0], ["M9", 181.76, 110.0], ["M9", 181.76, 114.0], ["M9", 181.76, 118.0], ["M9", 224.96, 102.0], ["M9", 224.96, 106.0], ["M9", 224.96, 110.0], ["M9", 224.96, 114.0], ["M9", 224.96, 118.0], ["M9", 8.96, 147.0], ["M9", 8.96, 151.0], ["M9", 8.96, 155.0], ["M9", 8.96, 159.0], ["M9", 8.96, 163.0], ["M9", 52.16, 147.0], ["M9", 52.16, 151.0], ["M9", 52.16, 155.0], ["M9", 52.16, 159.0], ["M9", 52.16, 163.0], ["M9", 95.36, 147.0], ["M9", 95.36, 151.0], ["M9", 95.36, 155.0], ["M9", 95.36, 159.0], ["M9", 95.36, 163.0], ["M9", 138.56, 147.0], ["M9", 138.56, 151.0], ["M9", 138.56, 155.0], ["M9", 138.56, 159.0], ["M9", 138.56, 163.0], ["M9", 181.76, 147.0], ["M9", 181.76, 151.0], ["M9", 181.76, 155.0], ["M9", 181.76, 159.0], ["M9", 181.76, 163.0], ["M9", 224.96, 147.0], ["M9", 224.96, 151.0], ["M9", 224.96, 155.0], ["M9", 224.96, 159.0], ["M9", 224.96, 163.0]]
sources.VSS = [["M9", 27.76, 34.5], ["M9", 27.76, 38.5], ["M9", 27.76, 42.5], ["M9", 27.76, 46.5], ["M9", 27.76, 50.5], ["M9", 70.96, 34.5], ["M9", 70.96, 38.5], ["M9", 70.96, 42.5], ["M9", 70.96, 46.5], ["M9", 70.96, 50.5], ["M9", 114.16, 34.5], ["M9", 114.16, 38.5], ["M9", 114.16, 42.5], ["M9", 114.16, 46.5], ["M9", 114.16, 50.5], ["M9", 157.36, 34.5], ["M9", 157.36, 38.5], ["M9", 157.36, 42.5], ["M9", 157.36, 46.5], ["M9", 157.36, 50.5], ["M9", 200.56, 34.5], ["M9", 200.56, 38.5], ["M9", 200.56, 42.5], ["M9", 200.56, 46.5], ["M9", 200.56, 50.5], ["M9", 243.76, 34.5], ["M9", 243.76, 38.5], ["M9", 243.76, 42.5], ["M9", 243.76, 46.5], ["M9", 243.76, 50.5], ["M9", 27.76, 79.5], ["M9", 27.76, 83.5], ["M9", 27.76, 87.5], ["M9", 27.76, 91.5], ["M9", 27.76, 95.5], ["M9", 70.96, 79.5], ["M9", 70.96, 83.5], ["M9", 70.96, 87.5], ["M9", 70.96, 91.5], ["M9", 70.96, 95.5], ["M9", 114.16, 79.5], ["M9", 114.16, 83.5], ["M9", 114.16, 87.5], ["M9", 114.16, 91.5], ["M9", 114.16, 95.5], ["M9", 157.36, 79.5], ["M9", 157.36, 83.5], ["M9", 157.36, 87.5], ["M9", 157.36, 91.5], ["M9", 157.36, 95.5], ["M9", 200.56, 79.5], ["M9", 200.56, 83.5], ["M9", 200.56, 87.5], ["M9", 200.56, 91.5], ["M9", 200.56, 95.5], ["M9", 243.76, 79.5], ["M9", 243.76, 83.5], ["M9", 243.76, 87.5], ["M9", 243.76, 91.5], ["M9", 243.76, 95.5], ["M9", 27.76, 124.5], ["M9", 27.76, 128.5], ["M9", 27.76, 132.5], ["M9", 27.76, 136.5], ["M9", 27.76, 140.5], ["M9", 70.96, 124.5], ["M9", 70.96, 128.5], ["M9", 70.96, 132.5], ["M9", 70.96, 136.5], ["M9", 70.96, 140.5], ["M9", 114.16, 124.5], ["M9", 114.16, 128.5], ["M9", 114.16, 132.5], ["M9", 114.16, 136.5], ["M9", 114.16, 140.5], ["M9", 157.36, 124.5], ["M9", 157.36, 128.5], ["M9", 157.36, 132.5], ["M9", 157.36, 136.5], ["M9", 157.36, 140.5], ["M9", 200.56, 124.5], ["M9", 200.56, 128.5], ["M9", 200.56, 132.5], ["M9", 200.56, 136.5], ["M9", 200.56, 140.5], ["M9", 243.76, 124.5], ["M9", 243.76, 128.5], ["M9", 243.76, 132.5], ["M9", 243.76, 136.5], ["M9", 243.76, 140.5], ["M9", 27.76, 169.5], ["M9", 27.76, 173.5], ["M9", 27.76, 177.5], ["M9", 27.76, 181.5], ["M9", 27.76, 185.5], ["M9", 70.96, 169.5], ["M9", 70.96, 173.5], ["M9", 70.96, 177.5], ["M9", 70.96, 181.5], ["M9", 70.96, 185.5], ["M9", 114.16, 169.5], ["M9", 114.16, 173.5], ["M9", 114.16, 177.5], ["M9", 114.16, 181.5], ["M9", 114.16, 185.5], ["M9", 157.36, 169.5], ["M9", 157.36, 173.5], ["M9", 157.36, 177.5], ["M9", 157.36, 181.5], ["M9", 157.36, 185.5], ["M9", 200.56, 169.5], ["M9", 200.56, 173.5], ["M9", 200.56, 177.5], ["M9", 200.56, 181.5], ["M9", 200.56, 185.5], ["M9", 243.76, 169.5], ["M9", 243.76, 173.5], ["M9", 243.76, 177.5], ["M9", 243.76, 181.5], ["M9", 243.76, 185.5]]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# the constraints take the revision's clk period in functional use; shift keeps its own
[[mode]]
name = "func"
sdc = ["constraints/mokolo_scl.sdc"]
vars = { SDC_CLK_PERIOD = "709.2" }

[[mode]]
name = "shift"
sdc = ["constraints/mokolo_scl.sdc"]

# fields that the write interface fixes: 16-byte beats, incremental bursts of at most 16 beats, normal
# bufferable writes, and IDs that carry only the plane
[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awsize",
         "m_axi_awburst", "m_axi_awcache", "m_axi_awprot", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]",
         "m_axi_awlen[7]", "m_axi_awid[2]", "m_axi_awid[3]"]
reason = "the write interface's fixed fields: 16-byte aligned beats, INCR bursts of at most 16 beats, cache 3, protection 0, plane IDs 0 to 2"

# each 16-bit lane of a beat carries a 10-bit sample
[[allow]]
what = "constant_output"
names = ["m_axi_wdata[10]", "m_axi_wdata[11]", "m_axi_wdata[12]", "m_axi_wdata[13]", "m_axi_wdata[14]",
         "m_axi_wdata[15]", "m_axi_wdata[26]", "m_axi_wdata[27]", "m_axi_wdata[28]", "m_axi_wdata[29]",
         "m_axi_wdata[30]", "m_axi_wdata[31]", "m_axi_wdata[42]", "m_axi_wdata[43]", "m_axi_wdata[44]",
         "m_axi_wdata[45]", "m_axi_wdata[46]", "m_axi_wdata[47]", "m_axi_wdata[58]", "m_axi_wdata[59]",
         "m_axi_wdata[60]", "m_axi_wdata[61]", "m_axi_wdata[62]", "m_axi_wdata[63]", "m_axi_wdata[74]",
         "m_axi_wdata[75]", "m_axi_wdata[76]", "m_axi_wdata[77]", "m_axi_wdata[78]", "m_axi_wdata[79]",
         "m_axi_wdata[90]", "m_axi_wdata[91]", "m_axi_wdata[92]", "m_axi_wdata[93]", "m_axi_wdata[94]",
         "m_axi_wdata[95]", "m_axi_wdata[106]", "m_axi_wdata[107]", "m_axi_wdata[108]", "m_axi_wdata[109]",
         "m_axi_wdata[110]", "m_axi_wdata[111]", "m_axi_wdata[122]", "m_axi_wdata[123]", "m_axi_wdata[124]",
         "m_axi_wdata[125]", "m_axi_wdata[126]", "m_axi_wdata[127]"]
reason = "bits 15 to 10 of each 16-bit output lane are zero above the 10-bit sample"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[10]", "s_axis_tdata[11]", "s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]",
         "s_axis_tdata[15]", "s_axis_tdata[26]", "s_axis_tdata[27]", "s_axis_tdata[28]", "s_axis_tdata[29]",
         "s_axis_tdata[30]", "s_axis_tdata[31]", "s_axis_tdata[42]", "s_axis_tdata[43]", "s_axis_tdata[44]",
         "s_axis_tdata[45]", "s_axis_tdata[46]", "s_axis_tdata[47]", "s_axis_tdata[58]", "s_axis_tdata[59]",
         "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]", "s_axis_tdata[74]",
         "s_axis_tdata[75]", "s_axis_tdata[76]", "s_axis_tdata[77]", "s_axis_tdata[78]", "s_axis_tdata[79]",
         "s_axis_tdata[90]", "s_axis_tdata[91]", "s_axis_tdata[92]", "s_axis_tdata[93]", "s_axis_tdata[94]",
         "s_axis_tdata[95]", "s_axis_tdata[106]", "s_axis_tdata[107]", "s_axis_tdata[108]",
         "s_axis_tdata[109]", "s_axis_tdata[110]", "s_axis_tdata[111]", "s_axis_tdata[122]",
         "s_axis_tdata[123]", "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]",
         "s_axis_tdata[127]",
         "s_axis_tlast"]
reason = "bits 15 to 10 of each 16-bit input lane lie above the 10-bit sample, and tlast is not checked, since the superblock's size is fixed"

# scan is stitched after the floorplan; the RTL has the ports with the chain outputs tied low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flops become scan flops and are stitched into chains after the floorplan"

# crossings: each reset is asserted at once and released through two stages, carried into the other clock
# domain through two more; the register ring reaches the core only through the two crossing FIFOs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
modes = ["func"]
reason = "the ring reset pin is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "u_ring_reset_sync.stage2"]
modes = ["func"]
reason = "each domain's synchronized reset reaches the other domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.clear_grant", "u_cmd_fifo.clear_request", "u_cmd_fifo.rd_gray", "u_cmd_fifo.wr_gray",
        "u_rsp_fifo.clear_grant", "u_rsp_fifo.clear_request", "u_rsp_fifo.rd_gray", "u_rsp_fifo.wr_gray"]
reason = "Gray-coded pointers and the clear handshake of the two crossing FIFOs, each bit through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.storage"]
reason = "a command word is read only once the synchronized write pointer shows it written, and held until read"

[[crossing]]
scheme = "qualified"
from = ["u_rsp_fifo.storage"]
reason = "a response word is read only once the synchronized write pointer shows it written, and held until read"

# the clear pins of the reset synchronizers pass an assertion straight on, so the search finds each reset pin at
# the carried reset's synchronizer in the other domain, and at the registers of its own domain that take the
# synchronized reset
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset_to_ring.stage1", "u_ring_reset_to_core.stage1"]
modes = ["func"]
reason = "a reset pin's assertion reaches the other domain's carried reset only through that domain's two-stage synchronizer, bounded by one clk period in the constraints"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_regs.*", "u_tile_in.*", "u_hfilt.*", "u_vweight.*", "u_psum.*", "u_out.*", "u_ring_node.*",
      "u_cmd_fifo.wr_hold", "u_cmd_fifo.clear_request", "u_cmd_fifo.wr_cleared", "u_cmd_fifo.rd_hold",
      "u_cmd_fifo.clear_grant", "u_rsp_fifo.wr_hold", "u_rsp_fifo.clear_request", "u_rsp_fifo.wr_cleared",
      "u_rsp_fifo.rd_hold", "u_rsp_fifo.clear_grant"]
modes = ["func"]
reason = "reset assertion inside its own domain: these registers take the synchronized reset as their synchronous reset, or as a crossing FIFO side's hold and clearing, and may see its assertion on either side of an edge; the reset lasts 16 clk and 8 ring_clk periods at least, and a FIFO side pushes and pops only as its hold register decides, so no pointer or storage register takes it"
