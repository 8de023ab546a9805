include = "signoff/lyssa_lpd.limits.toml"
design = "design.json"
patience = 4

# axi_clk is core_clk divided by two outside the block, rising edges aligned at the pins
related_clocks = [["core_clk", "axi_clk"]]

# Folder of the final views; another one can be judged with -D final=FOLDER
[vars]
final = "build/flow"

[files]
synth = "build/flow/1_synth.v"
odb = "$final/final.odb"
gds = "$final/final.gds"

# Power
# The chip's TopMetal2 straps feed each rail at five taps on the strip's centreline, at a tenth, three tenths, half,
# seven tenths and nine tenths of its length, each on the rail's TopMetal1 strap nearest that point (flow/finish.tcl
# writes the same points from the layout). Peak power is taken while the sustained run's dense frame keeps every lane
# busy, over the SCORE_CYCLES interval from its first pair entering a lane to its last score.
[power]
workload = "case=workload"
from_ns = "score_start_ns"
to_ns = "score_end_ns"
sources.VDD = [["TopMetal1", 398.160, 667.170], ["TopMetal1", 1154.160, 667.170], ["TopMetal1", 1985.760, 667.170], ["TopMetal1", 2741.760, 667.170], ["TopMetal1", 3497.760, 667.170]]
sources.VSS = [["TopMetal1", 360.360, 667.170], ["TopMetal1", 1191.960, 667.170], ["TopMetal1", 1947.960, 667.170], ["TopMetal1", 2703.960, 667.170], ["TopMetal1", 3535.560, 667.170]]

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/clocks.sdc", "constraints/ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/clocks.sdc", "constraints/ports.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc", "constraints/clocks.sdc", "constraints/ports.sdc"]

# Macros
# Simulation takes the kit's behavioural cores through our own wrappers, which can plant a stuck-at cell for the
# failing BIST case and are otherwise the kit's wrappers with FUNCTIONAL defined.

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/lpd_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/lpd_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/lpd_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/lpd_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/lpd_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/lpd_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Pixel FIFO between pix_clk and core_clk

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_in.write_gray[*", "u_pixel_in.read_gray[*"]
modes = ["func", "mbist"]
reason = "Gray-coded FIFO pointers, one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_in.write_valid", "u_pixel_in.read_ready"]
modes = ["func", "mbist"]
reason = "level handshake that restarts the FIFO after a reset of either domain"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_in.entry[*"]
modes = ["func", "mbist"]
reason = "FIFO words are read only after the synchronized write pointer shows them written"

# Resets and the BIST request

[[crossing]]
scheme = "synchroniser"
from = ["pix_rst_n", "core_rst_n", "axi_rst_n"]
modes = ["func", "mbist"]
reason = "reset pins sampled by a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
modes = ["func", "mbist"]
reason = "BIST request from the tester, synchronized into core_clk"

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode hands the reset pins straight to the flops and the tester drives every input"

# Netlist structure

[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches where a scan chain changes clock domain, open while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte address bits 1:0 are ignored, as the interface specifies"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "every access answers OKAY (00) or SLVERR (10), never EXOKAY or DECERR, so bit 0 of both responses is always 0, as the interface specifies"

# Scan ports stand in the RTL, tied off until the chains are stitched after placement

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops at placement and the chains are stitched after it; functional mode holds scan_en and test_mode low"
