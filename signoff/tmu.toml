include = "signoff/tmu.limits.toml"
design = "design.json"

[files]
synth = "build/tmu/synth/tmu.synth.v"
def = "build/tmu/final/tmu.def"
gds = "build/tmu/final/tmu.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmu_shift.sdc"]

# the kit models OR a write into the old word, and fakeram7_128x64 has none
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is asserted asynchronously and reaches only the two-flop reset synchronizer of clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.run_request"]
reason = "run request from the register block, synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.core_busy", "u_sequencer.core_done", "u_reset_sync.u_sync.stage_second"]
reason = "core run state and core reset state, synchronized into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.shadow_*"]
reason = "run configuration, loaded by an accepted START and held until BUSY clears; the core samples it when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.result_*"]
reason = "run result, loaded before the core raises done and held until the next run ends; the fabric samples it when the synchronized done is seen"

# the selector's clock gate opens only for clear, an edge or reset, so the flops never see a
# clock edge with none of the three and the remaining arm cannot be reached
[[coverage.exclude]]
module = "tmu_topr"
text = ["end else if (edge_valid) begin"]
reason = "the gated clock of the selector runs only in cycles with clear, edge_valid or reset"

# read data bits that no field of any register uses
[[allow]]
what = "constant_output"
names = ["hrdata[9]", "hrdata[11]", "hrdata[12]", "hrdata[13]", "hrdata[14]", "hrdata[15]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "no register of the interface specification has a field in these bits, so they read as zero"

# AHB-Lite inputs that the register block does not need
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "bursts and protection are not decoded, htrans[1] alone tells an active transfer, and no register field lies above bit 8"
