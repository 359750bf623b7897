# Release 1.2: the confidence floor as a functional ECO on the routed layout of release 1.1
include = "signoff/asansol_epi_eco1.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco1/synth/asansol_epi.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# The ECO adds cells and wires but moves no cell of release 1.1
[frozen]
start = "build/flow/final.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "gates of the old cones of out_data and reg_rdata, left without loads once those registers take the new cones; the list is the ECO stage's own (eco/check_except.py --print) and make holds it to that stage's cell list"
except = [
  "_26138_", "_26139_", "_26140_", "_26141_", "_26142_", "_26143_", "_26169_", "_26170_",
  "_26171_", "_26172_", "_26173_", "_26174_", "_26175_", "_26176_", "_26528_", "_26592_",
  "_26596_", "_26601_", "_26602_", "_26610_", "_26611_", "_26618_", "_26619_", "_26620_",
  "_26629_", "_26630_", "_26631_", "_26634_", "_26635_", "_26636_", "_26637_", "_26638_",
  "_26639_", "_26640_", "_26641_", "_26642_", "_26643_", "_26644_", "_26645_", "_26646_",
  "_26647_", "_26649_", "_26650_", "_26651_", "_26652_", "_26653_", "_26654_", "_26655_",
  "_26656_", "_26657_", "_26659_", "_26660_", "_26661_", "_26662_", "_26663_", "_26664_",
  "_26665_", "_26666_", "_26667_", "_26668_", "_26669_", "_26670_", "_26671_", "_26672_",
  "_26673_", "_26675_", "_26676_", "_26677_", "_26678_", "_26679_", "_26680_", "_26681_",
  "_26682_", "_26683_", "_26685_", "_26687_", "_26688_", "_26689_", "_26690_", "_26691_",
  "_26692_", "_26693_", "_26694_", "_26695_", "_26696_", "_26697_", "_26698_", "_26699_",
  "_26701_", "_26702_", "_26703_", "_26704_", "_26705_", "_26706_", "_26707_", "_26708_",
  "_26709_", "_26710_", "_26711_", "_26712_", "_26714_", "_26715_", "_26716_", "_26717_",
  "_26718_", "_26719_", "_26720_", "_26721_", "_26722_", "_26764_", "_26765_", "_26766_",
  "_26767_", "_26768_", "_26769_", "_26770_", "_26771_", "_26772_", "_26773_", "_26780_",
  "_26781_", "_26782_", "_26783_", "_26784_", "_26785_", "_26786_", "_26787_", "_26788_",
  "_26789_", "_26794_", "_26796_", "_26797_", "_26798_", "_26799_", "_26800_", "_26801_",
  "_26802_", "_26803_", "_26804_", "_26810_", "_26811_", "_26812_", "_26813_", "_26814_",
  "_26816_", "_26817_", "_26818_", "_26820_", "_26824_", "_26825_", "_26826_", "_26827_",
  "_26828_", "_26829_", "_26830_", "_26831_", "_26832_", "_26833_", "_26836_", "_26837_",
  "_26838_", "_26839_", "_26840_", "_26841_", "_26842_", "_26843_", "_26844_", "_26845_",
  "_26848_", "_26849_", "_26850_", "_26851_", "_26852_", "_26853_", "_26854_", "_26855_",
  "_26856_", "_26857_", "_26858_", "_26860_", "_26861_", "_26862_", "_26863_", "_26864_",
  "_26865_", "_26866_", "_26868_", "_26869_", "_26870_", "load_slew10465", "rebuffer3492", "rebuffer3494",
  "rebuffer3495", "rebuffer3838", "rebuffer4169", "rebuffer4170", "rebuffer4171", "rebuffer4172", "rebuffer4173", "rebuffer4349",
  "rebuffer4353", "rebuffer4354", "rebuffer4355", "rebuffer4358", "rebuffer4359", "rebuffer5076", "rebuffer5077", "rebuffer5078",
  "rebuffer5079", "rebuffer5080", "rebuffer5081", "rebuffer5453", "rebuffer5454", "rebuffer5540", "rebuffer5558", "rebuffer5571",
  "rebuffer5572", "rebuffer7056", "rebuffer7109", "rebuffer7127", "rebuffer7128", "rebuffer7129", "rebuffer7147", "rebuffer7148",
  "rebuffer7149", "rebuffer7151", "rebuffer7152", "rebuffer7153", "rebuffer7154", "rebuffer7155", "rebuffer7156", "rebuffer7174",
  "rebuffer7175", "rebuffer7176", "rebuffer8858", "remap10106", "remap10107", "remap10111", "remap10112", "remap9727",
  "remap9728", "remap9729", "remap9920", "remap9921", "remap9934", "remap9935", "remap9936",
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Graded run-time copies from scripts/grade.tcl, typical view only
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/grade/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the macro's 0.04 ns limit on its address and mask pins is met by no kit cell (buf_16 gives 0.05 ns into 10 fF at ss), so the graded Liberty drops it and these pins are held to the SDC's 0.75 ns"

# Handshake bits
[[crossing]]
scheme = "synchroniser"
from = ["*config_request", "*status_acknowledge"]
reason = "four-phase handshake bits from reg_clk into the core, each through a two-flop epi_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*config_acknowledge", "*config_needed", "*status_request"]
reason = "handshake bits and the configuration-needed level from the core into reg_clk, each through a two-flop epi_sync"

# Held buses
[[crossing]]
scheme = "qualified"
from = ["*config_bus_*"]
reason = "configuration bus, loaded only while request and acknowledge are both low and held until the acknowledge, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["*status_bus_*"]
reason = "status bus, loaded only while request and acknowledge are both low and held until the acknowledge, taken on the synchronized request"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each sampled by the two flops of its epi_reset_sync on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets steady while it shifts"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout onto the RTL's scan ports, whose outputs the RTL ties low"

# South: scan chains in functional mode, held to the shift rule of 40% of their clock's period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Clock and core reset pins in functional mode, which have no port budget
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map addresses 32-bit words, so address bits 1:0 are ignored, and no register holds write bits 12 to 15 or above 23"

# Release 1.1 targets, kept for release 1.2 (power figures are estimates)
[[goal]]
figure = "clock_power_mw"
max = 30.0

[[goal]]
figure = "power_mw"
max = 189.0

[[goal]]
figure = "setup_slack_ns"
min = 0.25
