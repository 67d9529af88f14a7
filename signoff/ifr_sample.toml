include = "signoff/ifr.limits.toml"
name = "ifr_sample"

# the sample time ECO: the patched copy that eco/apply.sh writes, and its layout stage on release 1.4's eco
# database (make eco-sample)
design = "build/eco_sample/design_eco.json"

# at this size the netlist builds take about 8 minutes and each gate-level workload run 4 to 8, so every tool
# gets four times its usual time-out
patience = 4

[vars]
variant = "sample"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc", "eco/sdc/sample_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[files]
synth = "build/eco_sample/synth/results/ihp-sg13g2/ifr/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ifr/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ifr/$variant/6_final.gds"

# functional workload over the testbench's own measurement window
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# the grid is fed only where its stubs land on the core supply pads, since a feed over every top strap shows
# almost no drop. signoff takes points, not a pattern, so flow/power_sources.tcl writes these from the database,
# and make signoff fails when they no longer match the layout.
sources.VDD = [
  ["TopMetal2", 1226.66, 2499.25],
  ["TopMetal2", 1249.99, 2499.25],
  ["TopMetal2", 1273.33, 2499.25],
  ["TopMetal2", 1323.66, 300.75],
  ["TopMetal2", 1346.99, 300.75],
  ["TopMetal2", 1370.33, 300.75],
  ["TopMetal2", 1517.66, 2499.25],
  ["TopMetal2", 1540.99, 2499.25],
  ["TopMetal2", 1564.33, 2499.25],
  ["TopMetal2", 2499.25, 1230.33],
  ["TopMetal2", 2499.25, 1260.97],
  ["TopMetal2", 300.75, 1230.33],
  ["TopMetal2", 300.75, 1260.97]
]
sources.VSS = [
  ["TopMetal1", 1225.95, 310.00],
  ["TopMetal1", 1256.83, 310.00],
  ["TopMetal1", 1277.28, 310.00],
  ["TopMetal1", 1421.42, 2490.00],
  ["TopMetal1", 1421.42, 310.00],
  ["TopMetal1", 1451.28, 2490.00],
  ["TopMetal1", 1451.28, 310.00],
  ["TopMetal2", 2490.00, 1512.85],
  ["TopMetal2", 2490.00, 1531.55],
  ["TopMetal2", 2490.00, 1563.30],
  ["TopMetal2", 310.00, 1512.85],
  ["TopMetal2", 310.00, 1531.55],
  ["TopMetal2", 310.00, 1563.30]
]

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "the pin reset holds the whole spi domain asynchronously, and spi_sclk is stopped while it is released (first edge at least 25 ns after rst_n rises)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_clocking.u_shift_retime"]
modes = ["func"]
reason = "the shift retime flop's input is held low in functional use, so the release of its reset changes nothing"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the pin reset asserts at once and is released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in the test modes the pin drives every asynchronous reset directly, timed against clk by the tester"

[[crossing]]
scheme = "synchroniser"
from = ["strobe"]
modes = ["func"]
reason = "outside pin from the motion controller, taken through a two-flop synchronizer and an edge detector"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
modes = ["func"]
reason = "held low by the board in functional use, and changed only while rst_n is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_receive.g_axis[*].u_fifo_i.wr_gray_q", "u_core.u_receive.g_axis[*].u_fifo_q.wr_gray_q",
  "u_core.u_receive.g_axis[*].u_fifo_i.rd_gray_q", "u_core.u_receive.g_axis[*].u_fifo_q.rd_gray_q",
  "u_core.u_receive.g_axis[*].u_fifo_i.wr_bin_q", "u_core.u_receive.g_axis[*].u_fifo_q.wr_bin_q",
  "u_core.u_receive.g_axis[*].u_fifo_i.rd_bin_q", "u_core.u_receive.g_axis[*].u_fifo_q.rd_bin_q",
  "u_core.u_receive.sample_gray_adc"]
reason = "fifo pointers and the sample index cross in Gray code through two-flop synchronizers, and synthesis merges a pointer's top Gray bit with the equal top bit of its binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_config.axis_enable", "u_core.u_config.dp_reset", "u_core.u_config.rx_reset"]
reason = "configuration levels, each bit an independent level that the adc domain takes through its own two-flop synchronizer: a word sees the old or the new value, and both channels of an axis take the same synchronized bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_receive.overflow_toggle_adc", "u_core.u_spi.write_toggle", "u_core.u_spi.read_toggle",
  "u_core.u_spi.ack_toggle"]
reason = "toggles that announce a dropped word, an spi write, an spi read and its acknowledge, each through a two-flop synchronizer and an edge detector"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_receive.sample_toggle_adc"]
reason = "the sample toggle changes at every rising edge of adc_clk and is taken through its own two-flop synchronizer; the tracker measures the sample time at each of its edges"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_receive.g_axis[*].u_fifo_i.g_entry[*].entry_q", "u_core.u_receive.g_axis[*].u_fifo_q.g_entry[*].entry_q"]
reason = "fifo entries are read only after the synchronized write pointer shows them written, and are not rewritten before the synchronized read pointer frees them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.write_word", "u_core.u_spi.read_address"]
reason = "the spi write word and read address are held from before their toggle until the core has copied them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.holding"]
reason = "the core holding register is loaded before the acknowledge toggle and read by the spi shift register only after it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "sg13g2_sdfrbpq_*/SCE" = 0 }
stage = "layout"
reason = "scan flops are swapped in after synthesis and their enable comes from the shift retime flop, and the stitcher joins each chain's last flop to its scan output mux, which passes the bus only while test_mode is low"

[[allow]]
what = "latch"
names = ["u_core.scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) at each hop of a chain to the next shift group, open on the earlier group's clock, because the later group shifts 2 ns after it"

[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_irq/pad", "u_pad_spi_miso/pad"]
reason = "the board's 5 pF load is above the output pad's Liberty limit (2.1 pF at the slow corner), while the pad's delay tables reach 15 pF"

[[timing.offset]]
name = ["u_core.u_clocking.u_shift_retime"]
reason = "the shift retime flop takes test_mode and scan_en on the falling edge of the 6 ns delay-line tap, so that the group clock muxes switch only while every tap is low; the tester holds both pins through each shift and capture phase"

[[mutants.keep]]
module = "ifr_delay_line"
reason = "a chain of delay cells whose only function is its delay, which a zero-delay simulation cannot see"

[[mutants.keep]]
module = "ifr_delay_cells"
reason = "balancing delay cells whose only function is their delay, which a zero-delay simulation cannot see"

[[mutants.keep]]
module = "ifr_hold_delay"
reason = "delay cells that hold the output bus after out_clk at the board, whose only function is their delay, which a zero-delay simulation cannot see"

# constant fringe rates, the strobe run at the nominal adc_clk of 12.5 ns, and the position history's index wrap,
# 3.4 ms of simulated time, which the gate-level runs could not finish; they count for coverage and mutants, make
# fit-rate runs the fit_rate ones with the listed miss as well, and make eco-units runs the index wrap
[[extra_bench]]
top = "ifr_tb"
files = ["build/eco_sample/tb/ifr_tb_pkg.sv", "build/eco_sample/tb/ifr_tb.sv", "build/eco_sample/tb/ifr_tb_adc.sv",
  "build/eco_sample/tb/ifr_tb_frames.sv", "build/eco_sample/tb/ifr_tb_out_check.sv", "build/eco_sample/tb/ifr_tb_spi.sv",
  "build/eco_sample/tb/ifr_tb_strobe.sv"]
timescale = "1ns/1ps"
defines = ["FUNCTIONAL"]
plusargs = [
  "+test=fit_rate +rates=0.11,-0.2,0.4,-0.45",
  "+test=fit_rate +rates=0.304,-0.1156,0.4012,-0.2027",
  "+test=fit_rate +rates=0.14,-0.195,0.135,-0.19",
  "+test=fit_rate +rates=0.142857142857,-0.285714285714,0.428571428571,-0.166666666667",
  "+test=fit_rate +rates=0.0416667,-0.0105,0.001,-0.002",
  "+test=fit_rate +rates=0.25,-0.333333333333,0.14,0.45",
  "+test=fit_rate +far_offsets +rates=0.0005,-0.0006,0.0008,-0.0007",
  "+test=fit_rate +rates=0.1875,-0.3125,0.4375,0.0625",
  "+test=strobe +adc_period_ns=12.5",
  "+test=history_wrap"
]

# the ECO's own targets, the worst over the sample time run's settings
[[goal]]
figure = "bench_sample_time_error"
max = 0.025

[[goal]]
figure = "bench_sample_time_lock_us"
max = 10.0

# release 1.4's eco database: pins, their order, the outline, every placed cell and the clock tree stay
[frozen]
start = "build/flow/results/ihp-sg13g2/ifr/eco/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the sample time ECO adds the toggle flop, its synchronizer and the tracker's new registers, each hung on a leaf of its own clock tree, removes the two registers that synthesis merges, and sweeps the gates of the tracker's changed logic cones, which it copies anew"
# exceptions written by eco/frozen_except.py from the layout stage's patch and edit log
except = [
  "_133134_",
  "_133136_",
  "_133186_",
  "_133188_",
  "_133191_",
  "_133194_",
  "_133198_",
  "_133200_",
  "_133202_",
  "_133204_",
  "_133210_",
  "_133212_",
  "_133215_",
  "_133217_",
  "_133219_",
  "_133221_",
  "_133223_",
  "_133225_",
  "_133229_",
  "_133231_",
  "_133233_",
  "_133235_",
  "_133237_",
  "_133258_",
  "_133260_",
  "_133471_",
  "_133473_",
  "_133478_",
  "_133483_",
  "_133496_",
  "_133502_",
  "_133503_",
  "_133517_",
  "_133520_",
  "_133521_",
  "_133525_",
  "_133526_",
  "_133537_",
  "_133539_",
  "_133550_",
  "_133552_",
  "_133553_",
  "_133560_",
  "_133572_",
  "_133575_",
  "_133577_",
  "_133578_",
  "_133583_",
  "_133596_",
  "_133598_",
  "_133599_",
  "_133600_",
  "_133602_",
  "_133603_",
  "_133617_",
  "_133619_",
  "_133631_",
  "_133632_",
  "_133646_",
  "_133647_",
  "_133669_",
  "_133671_",
  "_133672_",
  "_133686_",
  "_133697_",
  "_133699_",
  "_133700_",
  "_133707_",
  "_133719_",
  "_133721_",
  "_133723_",
  "_133738_",
  "_133740_",
  "_133751_",
  "_133753_",
  "_133770_",
  "_133773_",
  "_133777_",
  "_133779_",
  "_133798_",
  "_133800_",
  "_133802_",
  "_133804_",
  "_133820_",
  "_133822_",
  "_133825_",
  "_133827_",
  "_133828_",
  "_133839_",
  "_133842_",
  "_133857_",
  "_133859_",
  "_133869_",
  "_133880_",
  "_133882_",
  "_133884_",
  "_133890_",
  "_133902_",
  "_133905_",
  "_133907_",
  "_133911_",
  "_133924_",
  "_133926_",
  "_133927_",
  "_133936_",
  "_133949_",
  "_133951_",
  "_133952_",
  "_133957_",
  "_133970_",
  "_133972_",
  "_133973_",
  "_133987_",
  "_133989_",
  "_133991_",
  "_133992_",
  "_133996_",
  "_133998_",
  "_134011_",
  "_134013_",
  "_134023_",
  "_134027_",
  "_134036_",
  "_134038_",
  "_134039_",
  "_134049_",
  "_134058_",
  "_134060_",
  "_134062_",
  "_134070_",
  "_134082_",
  "_134084_",
  "_134085_",
  "_134088_",
  "_134090_",
  "_134100_",
  "_134102_",
  "_134117_",
  "_134119_",
  "_134121_",
  "_134125_",
  "_134133_",
  "_134135_",
  "_134137_",
  "_134142_",
  "_134144_",
  "_134153_",
  "_134155_",
  "_134158_",
  "_134160_",
  "_134168_",
  "_134170_",
  "_134178_",
  "_134180_",
  "_134189_",
  "_134191_",
  "_134195_",
  "_134198_",
  "_134206_",
  "_134208_",
  "_134209_",
  "_134213_",
  "_134221_",
  "_134223_",
  "_134224_",
  "_134226_",
  "_134228_",
  "_134229_",
  "_134237_",
  "_134238_",
  "_134242_",
  "_134249_",
  "_134250_",
  "_134252_",
  "_134755_",
  "_134763_",
  "_134769_",
  "_134771_",
  "_134775_",
  "_134778_",
  "_134781_",
  "_135178_",
  "_135180_",
  "_135185_",
  "_135186_",
  "_135189_",
  "_135195_",
  "_135197_",
  "_135199_",
  "_135201_",
  "_135204_",
  "_135205_",
  "_135206_",
  "_135209_",
  "_135211_",
  "_135213_",
  "_135217_",
  "_135218_",
  "_135219_",
  "_135221_",
  "_135223_",
  "_135225_",
  "_135227_",
  "_135230_",
  "_135232_",
  "_135234_",
  "_135237_",
  "_135239_",
  "_135241_",
  "_135243_",
  "_135245_",
  "_135247_",
  "_135248_",
  "_135250_",
  "_135252_",
  "_135253_",
  "_135255_",
  "_135257_",
  "_135259_",
  "_135261_",
  "_135263_",
  "_135267_",
  "_135268_",
  "_135271_",
  "_135274_",
  "_135276_",
  "_135278_",
  "_135280_",
  "_135282_",
  "_135287_",
  "_135288_",
  "_135291_",
  "_135293_",
  "_135295_",
  "_135298_",
  "_135300_",
  "_135301_",
  "_135303_",
  "_135306_",
  "_135307_",
  "_135309_",
  "_135311_",
  "_135313_",
  "_135317_",
  "_135318_",
  "_135319_",
  "_135322_",
  "_135324_",
  "_135326_",
  "_135328_",
  "_135330_",
  "_135332_",
  "_135335_",
  "_135337_",
  "_135339_",
  "_135341_",
  "_135344_",
  "_135346_",
  "_135348_",
  "_135349_",
  "_135353_",
  "_135356_",
  "_135358_",
  "_135360_",
  "_135362_",
  "_135364_",
  "_135366_",
  "_135370_",
  "_135372_",
  "_135374_",
  "_135376_",
  "_135386_",
  "_135392_",
  "_135393_",
  "_135396_",
  "_135398_",
  "_135400_",
  "_135402_",
  "_135404_",
  "_135406_",
  "_135410_",
  "_135411_",
  "_135412_",
  "_135415_",
  "_135417_",
  "_135419_",
  "_135421_",
  "_135423_",
  "_135425_",
  "_135428_",
  "_135430_",
  "_135431_",
  "_135434_",
  "_135435_",
  "_135436_",
  "_135439_",
  "_135441_",
  "_135443_",
  "_135447_",
  "_135448_",
  "_135449_",
  "_135452_",
  "_135454_",
  "_135456_",
  "_135459_",
  "_135461_",
  "_135463_",
  "_135465_",
  "_135468_",
  "_135469_",
  "_135471_",
  "_135473_",
  "_135476_",
  "_135478_",
  "_135479_",
  "_135481_",
  "_135483_",
  "_135486_",
  "_135488_",
  "_135490_",
  "_135492_",
  "_135494_",
  "_135497_",
  "_135498_",
  "_135499_",
  "_135502_",
  "_135504_",
  "_135506_",
  "_135508_",
  "_135510_",
  "_135511_",
  "_135516_",
  "_135517_",
  "_135518_",
  "_135521_",
  "_135523_",
  "_135525_",
  "_135528_",
  "_135530_",
  "_135532_",
  "_135535_",
  "_135537_",
  "_135539_",
  "_135542_",
  "_135543_",
  "_135544_",
  "_135546_",
  "_135548_",
  "_135550_",
  "_135567_",
  "_135569_",
  "_135571_",
  "_135573_",
  "_135575_",
  "_135577_",
  "_135579_",
  "_135581_",
  "_135583_",
  "_135585_",
  "_135588_",
  "_135590_",
  "_135594_",
  "_135863_",
  "_135865_",
  "_135868_",
  "_135870_",
  "_135872_",
  "_135874_",
  "_135876_",
  "_135879_",
  "_135881_",
  "_135883_",
  "_135885_",
  "_135887_",
  "_135889_",
  "_135891_",
  "_135893_",
  "_135895_",
  "_135897_",
  "_136148_",
  "_136312_",
  "_136314_",
  "_136315_",
  "_136317_",
  "_136319_",
  "_136321_",
  "_136323_",
  "_136325_",
  "_136326_",
  "_136328_",
  "_136330_",
  "_136332_",
  "_136334_",
  "_136337_",
  "_136339_",
  "_136341_",
  "_136343_",
  "_136346_",
  "_136350_",
  "_136351_",
  "_136353_",
  "_136388_",
  "_136391_",
  "_136393_",
  "_136395_",
  "_136397_",
  "_136399_",
  "_136401_",
  "_136410_",
  "_136415_",
  "_136418_",
  "_136421_",
  "_136423_",
  "_136427_",
  "_136432_",
  "_136434_",
  "_136437_",
  "_136439_",
  "_136441_",
  "_136443_",
  "_136445_",
  "_136447_",
  "_136449_",
  "_136451_",
  "_136454_",
  "_136456_",
  "_136459_",
  "_136462_",
  "_136464_",
  "_136466_",
  "_136468_",
  "_136470_",
  "_136472_",
  "_136474_",
  "_136476_",
  "_136480_",
  "_136482_",
  "_136484_",
  "_136486_",
  "_136488_",
  "_136491_",
  "_136493_",
  "_136496_",
  "_136498_",
  "_136500_",
  "_136502_",
  "_136505_",
  "_136507_",
  "_136510_",
  "_136512_",
  "_136514_",
  "_136516_",
  "_136519_",
  "_136521_",
  "_136524_",
  "_136526_",
  "_136530_",
  "_136532_",
  "_136534_",
  "_136536_",
  "_136538_",
  "_136543_",
  "_136545_",
  "_136547_",
  "_136549_",
  "_136551_",
  "_136554_",
  "_136556_",
  "_136558_",
  "_136560_",
  "_136561_",
  "_136563_",
  "_136565_",
  "_136568_",
  "_136570_",
  "_136573_",
  "_136575_",
  "_136577_",
  "_136581_",
  "_136583_",
  "_136585_",
  "_136588_",
  "_136590_",
  "_136592_",
  "_136594_",
  "_136597_",
  "_136601_",
  "_136603_",
  "_136613_",
  "_136615_",
  "_136617_",
  "_136619_",
  "_136621_",
  "_136623_",
  "_136629_",
  "_136633_",
  "_136635_",
  "_136637_",
  "_136640_",
  "_136642_",
  "_136648_",
  "_136650_",
  "_136652_",
  "_136654_",
  "_136658_",
  "_136660_",
  "_136662_",
  "_136664_",
  "_136667_",
  "_136669_",
  "_136671_",
  "_136673_",
  "_136682_",
  "_136684_",
  "_136686_",
  "_136690_",
  "_136693_",
  "_136695_",
  "_136701_",
  "_136703_",
  "_136705_",
  "_136707_",
  "_136710_",
  "_136712_",
  "_136718_",
  "_136722_",
  "_136724_",
  "_136726_",
  "_136728_",
  "_136730_",
  "_136732_",
  "_136734_",
  "_136736_",
  "_136738_",
  "_136740_",
  "_136743_",
  "_136747_",
  "_136750_",
  "_136752_",
  "_136754_",
  "_136757_",
  "_136759_",
  "_136761_",
  "_136763_",
  "_136766_",
  "_136768_",
  "_136770_",
  "_136772_",
  "_136774_",
  "_136776_",
  "_136778_",
  "_136780_",
  "_136782_",
  "_136784_",
  "_228379_",
  "_228381_",
  "_228383_",
  "_228387_",
  "_228389_",
  "_228390_",
  "_228392_",
  "_228393_",
  "_228394_",
  "_228396_",
  "_228397_",
  "_228398_",
  "_228399_",
  "_228401_",
  "_228404_",
  "_228406_",
  "_228408_",
  "_228410_",
  "_228412_",
  "_228414_",
  "_228416_",
  "_228419_",
  "_228421_",
  "_228423_",
  "_228425_",
  "_228427_",
  "_228477_",
  "_228479_",
  "_228481_",
  "_228483_",
  "_228485_",
  "_228487_",
  "_228489_",
  "_228491_",
  "_228493_",
  "_228495_",
  "_228497_",
  "_228499_",
  "_228501_",
  "_228504_",
  "_228506_",
  "_228508_",
  "_253980_",
  "_253991_",
  "_253999_",
  "_254000_",
  "_254002_",
  "_254004_",
  "_254006_",
  "_254008_",
  "_254010_",
  "_254012_",
  "_254013_",
  "_254015_",
  "_254019_",
  "_254021_",
  "_254023_",
  "_254025_",
  "_254027_",
  "_254029_",
  "_254030_",
  "_254031_",
  "_254032_",
  "_254034_",
  "_254036_",
  "_254038_",
  "_254040_",
  "_254044_",
  "_254045_",
  "_254046_",
  "_254047_",
  "_254049_",
  "_254051_",
  "_254053_",
  "_254055_",
  "_254057_",
  "_254058_",
  "_254059_",
  "_254060_",
  "_254062_",
  "_254064_",
  "_254066_",
  "_254068_",
  "_254070_",
  "_254072_",
  "_254073_",
  "_254075_",
  "_254079_",
  "_254081_",
  "_254083_",
  "_254085_",
  "_254087_",
  "_254088_",
  "_254090_",
  "_254092_",
  "_254094_",
  "_254096_",
  "_254097_",
  "_254100_",
  "_254102_",
  "_254104_",
  "_254106_",
  "_254108_",
  "_254110_",
  "_254112_",
  "_254114_",
  "_254116_",
  "_254117_",
  "_254119_",
  "_254121_",
  "_254123_",
  "_254125_",
  "_254127_",
  "_254128_",
  "_254130_",
  "_254132_",
  "_254134_",
  "_254137_",
  "_254138_",
  "_254140_",
  "_254142_",
  "_254144_",
  "_254146_",
  "_254148_",
  "_254150_",
  "_254151_",
  "_254153_",
  "_254155_",
  "_254157_",
  "_254159_",
  "_254160_",
  "_254162_",
  "_254164_",
  "_254166_",
  "_254168_",
  "_254170_",
  "_254173_",
  "_254174_",
  "_254176_",
  "_254178_",
  "_254180_",
  "_254182_",
  "_254183_",
  "_254185_",
  "_254187_",
  "_254189_",
  "_254191_",
  "_254193_",
  "_254195_",
  "_254196_",
  "_254198_",
  "_254200_",
  "_254202_",
  "_254204_",
  "_254206_",
  "_254208_",
  "_254209_",
  "_254211_",
  "_254213_",
  "_254215_",
  "_254216_",
  "_254218_",
  "_254220_",
  "_254223_",
  "_254224_",
  "_254226_",
  "_254228_",
  "_254230_",
  "_254232_",
  "_254233_",
  "_254235_",
  "_254236_",
  "_254238_",
  "_254240_",
  "_254241_",
  "_254243_",
  "_254245_",
  "_254247_",
  "_254249_",
  "_254251_",
  "_254253_",
  "_254255_",
  "_254257_",
  "_254259_",
  "_254261_",
  "_254263_",
  "_254265_",
  "_254267_",
  "_254269_",
  "_254270_",
  "_254272_",
  "_254274_",
  "_254276_",
  "_254278_",
  "_254280_",
  "_254281_",
  "_254283_",
  "_254285_",
  "_254287_",
  "_254289_",
  "_254291_",
  "_254293_",
  "_254295_",
  "_254297_",
  "_254299_",
  "_254301_",
  "_254306_",
  "_254308_",
  "_254310_",
  "_254312_",
  "_254314_",
  "_254318_",
  "_254320_",
  "_254322_",
  "_254324_",
  "_254326_",
  "_254328_",
  "_254330_",
  "_254332_",
  "_254334_",
  "_254336_",
  "_254338_",
  "_254340_",
  "_254342_",
  "_254345_",
  "_254347_",
  "_254349_",
  "_254351_",
  "_254353_",
  "_254355_",
  "_254357_",
  "_254359_",
  "_254361_",
  "_254364_",
  "_254365_",
  "_254367_",
  "_254369_",
  "_254371_",
  "_254373_",
  "_254375_",
  "_254377_",
  "_254379_",
  "_254381_",
  "_254386_",
  "_254387_",
  "_254389_",
  "_254392_",
  "_254394_",
  "_254396_",
  "_254397_",
  "_254400_",
  "_254402_",
  "_254405_",
  "_254407_",
  "_254408_",
  "_254410_",
  "_254411_",
  "_254413_",
  "_254415_",
  "_254417_",
  "_254420_",
  "_254422_",
  "_254424_",
  "_254427_",
  "_254429_",
  "_254430_",
  "_254432_",
  "_254433_",
  "_254435_",
  "_254437_",
  "_254438_",
  "_254440_",
  "_254442_",
  "_254446_",
  "_254447_",
  "_254450_",
  "_254451_",
  "_254453_",
  "_254454_",
  "_254456_",
  "_254458_",
  "_254459_",
  "_254461_",
  "_254464_",
  "_254465_",
  "_254467_",
  "_254469_",
  "_254471_",
  "_254472_",
  "_254474_",
  "_254476_",
  "_254478_",
  "_254481_",
  "_254483_",
  "_254485_",
  "_254487_",
  "_254489_",
  "_254491_",
  "_254493_",
  "_254495_",
  "_254496_",
  "_254498_",
  "_254500_",
  "_254501_",
  "_254503_",
  "_254505_",
  "_254507_",
  "_254510_",
  "_254512_",
  "_254513_",
  "_254515_",
  "_254517_",
  "_254519_",
  "_254521_",
  "_254523_",
  "_254524_",
  "_254526_",
  "_254528_",
  "_254530_",
  "_254538_",
  "_254542_",
  "_254544_",
  "_254546_",
  "_254548_",
  "_254550_",
  "_254552_",
  "_254554_",
  "_254562_",
  "_254568_",
  "_254574_",
  "_254583_",
  "_254585_",
  "_254587_",
  "_254589_",
  "_254591_",
  "_268454_",
  "_268455_",
  "_268456_",
  "_268457_",
  "_268459_",
  "_268461_",
  "_268463_",
  "_268465_",
  "_268467_",
  "_268469_",
  "_268471_",
  "_268472_",
  "_268474_",
  "_268476_",
  "_268480_",
  "_268481_",
  "_268490_",
  "_268492_",
  "fanout1049",
  "fanout1050",
  "fanout1082",
  "fanout1083",
  "fanout1084",
  "fanout1085",
  "fanout1086",
  "fanout1108",
  "fanout1109",
  "fanout1110",
  "fanout1111",
  "fanout1112",
  "fanout1128",
  "fanout1129",
  "fanout1130",
  "fanout1131",
  "fanout1132",
  "fanout1133",
  "fanout2147",
  "fanout2148",
  "fanout2149",
  "fanout2150",
  "fanout2151",
  "fanout2152",
  "fanout2153",
  "fanout2154",
  "fanout2539",
  "fanout2540",
  "fanout5215",
  "fanout5296",
  "fanout5297",
  "fanout5298",
  "fanout6783",
  "fanout6784",
  "fanout6840",
  "fanout6841",
  "fanout6842",
  "fanout989",
  "rebuffer13347",
  "u_core.u_receive.sample_toggle_adc$_DFF_PN0_",
  "u_core.u_sample_time.edge_sum_q[10]$_DFFE_PN0P_",
  "u_core.u_sample_time.edge_sum_q[11]$_DFFE_PN0P_",
  "u_core.u_sample_time.edge_sum_q[12]$_DFFE_PN0P_",
  "u_core.u_sample_time.edge_sum_q[13]$_DFFE_PN0P_",
  "u_core.u_sample_time.edge_sum_q[14]$_DFFE_PN0P_",
  "u_core.u_sample_time.edge_sum_q[15]$_DFFE_PN0P_",
  "u_core.u_sample_time.edge_sum_q[16]$_DFFE_PN0P_",
  "u_core.u_sample_time.edge_sum_q[17]$_DFFE_PN0P_",
  "u_core.u_sample_time.edge_sum_q[18]$_DFFE_PN0P_",
  "u_core.u_sample_time.edge_sum_q[19]$_DFFE_PN0P_",
  "u_core.u_sample_time.edge_sum_q[20]$_DFFE_PN0P_",
  "u_core.u_sample_time.edge_sum_q[21]$_DFFE_PN0P_",
  "u_core.u_sample_time.edge_sum_q[22]$_DFFE_PN0P_",
  "u_core.u_sample_time.edge_sum_q[23]$_DFFE_PN0P_",
  "u_core.u_sample_time.edge_sum_q[24]$_DFFE_PN0P_",
  "u_core.u_sample_time.edge_sum_q[25]$_DFFE_PN0P_",
  "u_core.u_sample_time.edge_sum_q[8]$_DFFE_PN0P_",
  "u_core.u_sample_time.edge_sum_q[9]$_DFFE_PN0P_",
  "u_core.u_sample_time.edges_q[0]$_DFF_PN0_",
  "u_core.u_sample_time.edges_q[1]$_DFF_PN0_",
  "u_core.u_sample_time.gear_one_q$_DFF_PN0_",
  "u_core.u_sample_time.gear_zero_q$_DFF_PN1_",
  "u_core.u_sample_time.geared_correction[0]$_DFF_PN0_",
  "u_core.u_sample_time.geared_correction[1]$_DFF_PN0_",
  "u_core.u_sample_time.geared_correction[23]$_DFF_PN0_",
  "u_core.u_sample_time.geared_correction[24]$_DFF_PN0_",
  "u_core.u_sample_time.geared_correction[25]$_DFF_PN0_",
  "u_core.u_sample_time.geared_correction[26]$_DFF_PN0_",
  "u_core.u_sample_time.geared_correction[27]$_DFF_PN0_",
  "u_core.u_sample_time.geared_correction[28]$_DFF_PN0_",
  "u_core.u_sample_time.geared_correction[29]$_DFF_PN0_",
  "u_core.u_sample_time.geared_correction[30]$_DFF_PN0_",
  "u_core.u_sample_time.geared_correction[31]$_DFF_PN0_",
  "u_core.u_sample_time.geared_correction[32]$_DFF_PN0_",
  "u_core.u_sample_time.geared_correction[33]$_DFF_PN0_",
  "u_core.u_sample_time.geared_correction[34]$_DFF_PN0_",
  "u_core.u_sample_time.geared_correction[35]$_DFF_PN0_",
  "u_core.u_sample_time.geared_correction[36]$_DFF_PN0_",
  "u_core.u_sample_time.geared_correction[37]$_DFF_PN0_",
  "u_core.u_sample_time.jump_q$_DFF_PN0_",
  "u_core.u_sample_time.measured_q$_DFF_PN0_",
  "u_core.u_sample_time.quarter_error_q[10]$_DFF_PN0_",
  "u_core.u_sample_time.quarter_error_q[11]$_DFF_PN0_",
  "u_core.u_sample_time.quarter_error_q[12]$_DFF_PN0_",
  "u_core.u_sample_time.quarter_error_q[13]$_DFF_PN0_",
  "u_core.u_sample_time.quarter_error_q[14]$_DFF_PN0_",
  "u_core.u_sample_time.quarter_error_q[15]$_DFF_PN0_",
  "u_core.u_sample_time.quarter_error_q[16]$_DFF_PN0_",
  "u_core.u_sample_time.quarter_error_q[17]$_DFF_PN0_",
  "u_core.u_sample_time.quarter_error_q[18]$_DFF_PN0_",
  "u_core.u_sample_time.quarter_error_q[19]$_DFF_PN0_",
  "u_core.u_sample_time.quarter_error_q[20]$_DFF_PN0_",
  "u_core.u_sample_time.quarter_error_q[21]$_DFF_PN0_",
  "u_core.u_sample_time.quarter_error_q[22]$_DFF_PN0_",
  "u_core.u_sample_time.quarter_error_q[8]$_DFF_PN0_",
  "u_core.u_sample_time.quarter_error_q[9]$_DFF_PN0_",
  "u_core.u_sample_time.quarter_q$_DFF_PN0_",
  "u_core.u_sample_time.step_armed_q$_DFF_PN0_",
  "u_core.u_sample_time.sum_empty_q[0]$_DFF_PN1_",
  "u_core.u_sample_time.sum_empty_q[1]$_DFF_PN1_",
  "u_core.u_sample_time.sum_empty_q[2]$_DFF_PN1_",
  "u_core.u_sample_time.toggle_last_q$_DFF_PN0_",
  "u_core.u_sample_time.u_toggle_sync.q$_DFF_PN0_",
  "u_core.u_sample_time.u_toggle_sync.stage1_q$_DFF_PN0_",
  "u_core.u_sample_time.unlocked_q$_DFF_PN1_",
]
# end of the written exceptions
