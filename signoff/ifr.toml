include = "signoff/ifr.limits.toml"
design = "design.json"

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
sdc = ["flow/sdc/func.sdc"]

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
synth = "build/flow/results/ihp-sg13g2/ifr/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/ifr/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ifr/base/6_final.gds"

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
reason = "outside pin from the motion controller, taken through a two-flop synchronizer and an edge detector"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
modes = ["func"]
reason = "held low by the board in functional use, and changed only while rst_n is low"

[[inserted]]
hold = { scan_en = 0, "sg13g2_sdfrbp_1/SCE" = 0, "sg13g2_sdfrbpq_1/SCE" = 0 }
stage = "layout"
reason = "scan flops are swapped in after synthesis and their enable comes from the shift retime flop"
