include = "signoff/angora_trd.limits.toml"
design = "design.json"

# the flow's run-time views; CI's flow runs in a folder of its own and names it
[vars]
views = "build/flow/views"

[files]
synth = "build/flow/synth/angora_trd.v"
def = "build/flow/final/angora_trd.def"
gds = "build/flow/final/angora_trd.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The flow's run-time copy of the LEF, which gives each input pin a gate area, so that the antenna check
# judges the nets into the macros, and the kit's typical Liberty view derated to each corner (scripts/sram_derated.py).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "$views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { ss_100C_1v60 = "$views/ss_100C_1v60/sky130_sram_2kbyte_1rw1r_32x512_8.lib", tt_025C_1v80 = "$views/tt_025C_1v80/sky130_sram_2kbyte_1rw1r_32x512_8.lib", ff_n40C_1v95 = "$views/ff_n40C_1v95/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between chain segments of different clock branches"

# tester budgets
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 5.12]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 5.12]

[[timing.port]]
name = ["scan_in", "adc_i", "adc_q", "adc_valid", "sat_frame", "sat_symbol", "sat_valid", "sb_tready",
        "cfg_tdata", "cfg_tvalid", "cfg_tlast", "sts_tready"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out", "sb_tdata", "sb_tuser", "sb_tvalid", "sb_tlast", "cfg_tready", "sts_tdata", "sts_tvalid",
        "sts_tlast"]
modes = ["shift"]
output_ns = [0.0, 16.0]

# sram address and mask pins
[[timing.macro_pin]]
name = ["u_*.u_macro/addr0[*]", "u_*.u_macro/addr1[*]", "u_*.u_macro/wmask0[*]"]
reason = "the macro view limits these pins to 0.04 ns slew, outside its own tables and met by no cell of the library"

# supply feed points at the die edges, copied from the grid stage's power_sources.toml
[power]
sources.VPWR = [["met5", 1.000, 1207.680], ["met5", 4960.280, 1207.680], ["met5", 1.000, 1153.280], ["met5", 4960.280, 1153.280], ["met5", 1.000, 1098.880], ["met5", 4960.280, 1098.880], ["met5", 1.000, 1044.480], ["met5", 4960.280, 1044.480], ["met5", 1.000, 990.080], ["met5", 4960.280, 990.080], ["met5", 1.000, 935.680], ["met5", 4960.280, 935.680], ["met5", 1.000, 881.280], ["met5", 4960.280, 881.280], ["met5", 1.000, 826.880], ["met5", 4960.280, 826.880], ["met5", 1.000, 772.480], ["met5", 4960.280, 772.480], ["met5", 1.000, 718.080], ["met5", 4960.280, 718.080], ["met5", 1.000, 663.680], ["met5", 4960.280, 663.680], ["met5", 1.000, 609.280], ["met5", 4960.280, 609.280], ["met5", 1.000, 554.880], ["met5", 4960.280, 554.880], ["met5", 1.000, 500.480], ["met5", 4960.280, 500.480], ["met5", 1.000, 446.080], ["met5", 4960.280, 446.080], ["met5", 1.000, 391.680], ["met5", 4960.280, 391.680], ["met5", 1.000, 337.280], ["met5", 4960.280, 337.280], ["met5", 1.000, 282.880], ["met5", 4960.280, 282.880], ["met5", 1.000, 228.480], ["met5", 4960.280, 228.480], ["met5", 1.000, 174.080], ["met5", 4960.280, 174.080], ["met5", 1.000, 119.680], ["met5", 4960.280, 119.680], ["met5", 1.000, 65.280], ["met5", 4960.280, 65.280], ["met4", 4946.920, 1.000], ["met4", 4946.920, 1239.320], ["met4", 4892.520, 1.000], ["met4", 4892.520, 1239.320], ["met4", 4838.120, 1.000], ["met4", 4838.120, 1239.320], ["met4", 4783.720, 1.000], ["met4", 4783.720, 1239.320], ["met4", 4729.320, 1239.320], ["met4", 4729.320, 1.000], ["met4", 4674.920, 1239.320], ["met4", 4674.920, 1.000], ["met4", 4620.520, 1239.320], ["met4", 4620.520, 1.000], ["met4", 4566.120, 1239.320], ["met4", 4566.120, 1.000], ["met4", 4511.720, 1239.320], ["met4", 4511.720, 1.000], ["met4", 4457.320, 1239.320], ["met4", 4457.320, 1.000], ["met4", 4402.920, 1239.320], ["met4", 4402.920, 1.000], ["met4", 4348.520, 1239.320], ["met4", 4348.520, 1.000], ["met4", 4294.120, 1239.320], ["met4", 4294.120, 1.000], ["met4", 4239.720, 1239.320], ["met4", 4239.720, 1.000], ["met4", 4185.320, 1239.320], ["met4", 4185.320, 1.000], ["met4", 4130.920, 1239.320], ["met4", 4130.920, 1.000], ["met4", 4076.520, 1239.320], ["met4", 4076.520, 1.000], ["met4", 4022.120, 1.000], ["met4", 4022.120, 1239.320], ["met4", 3967.720, 1239.320], ["met4", 3967.720, 1.000], ["met4", 3913.320, 1239.320], ["met4", 3913.320, 1.000], ["met4", 3858.920, 1239.320], ["met4", 3858.920, 1.000], ["met4", 3804.520, 1239.320], ["met4", 3804.520, 1.000], ["met4", 3750.120, 1239.320], ["met4", 3750.120, 1.000], ["met4", 3695.720, 1239.320], ["met4", 3695.720, 1.000], ["met4", 3641.320, 1239.320], ["met4", 3641.320, 1.000], ["met4", 3586.920, 1239.320], ["met4", 3586.920, 1.000], ["met4", 3532.520, 1239.320], ["met4", 3532.520, 1.000], ["met4", 3478.120, 1239.320], ["met4", 3478.120, 1.000], ["met4", 3423.720, 1239.320], ["met4", 3423.720, 1.000], ["met4", 3369.320, 1239.320], ["met4", 3369.320, 1.000], ["met4", 3314.920, 1239.320], ["met4", 3314.920, 1.000], ["met4", 3260.520, 1.000], ["met4", 3260.520, 1239.320], ["met4", 3206.120, 1239.320], ["met4", 3206.120, 1.000], ["met4", 3151.720, 1239.320], ["met4", 3151.720, 1.000], ["met4", 3097.320, 1239.320], ["met4", 3097.320, 1.000], ["met4", 3042.920, 1239.320], ["met4", 3042.920, 1.000], ["met4", 2988.520, 1239.320], ["met4", 2988.520, 1.000], ["met4", 2934.120, 1239.320], ["met4", 2934.120, 1.000], ["met4", 2879.720, 1239.320], ["met4", 2879.720, 1.000], ["met4", 2825.320, 1239.320], ["met4", 2825.320, 1.000], ["met4", 2770.920, 1239.320], ["met4", 2770.920, 1.000], ["met4", 2716.520, 1239.320], ["met4", 2716.520, 1.000], ["met4", 2662.120, 1239.320], ["met4", 2662.120, 1.000], ["met4", 2607.720, 1239.320], ["met4", 2607.720, 1.000], ["met4", 2553.320, 1239.320], ["met4", 2553.320, 1.000], ["met4", 2498.920, 1.000], ["met4", 2498.920, 1239.320], ["met4", 2444.520, 1239.320], ["met4", 2444.520, 1.000], ["met4", 2390.120, 1239.320], ["met4", 2390.120, 1.000], ["met4", 2335.720, 1239.320], ["met4", 2335.720, 1.000], ["met4", 2281.320, 1239.320], ["met4", 2281.320, 1.000], ["met4", 2226.920, 1239.320], ["met4", 2226.920, 1.000], ["met4", 2172.520, 1239.320], ["met4", 2172.520, 1.000], ["met4", 2118.120, 1239.320], ["met4", 2118.120, 1.000], ["met4", 2063.720, 1239.320], ["met4", 2063.720, 1.000], ["met4", 2009.320, 1239.320], ["met4", 2009.320, 1.000], ["met4", 1954.920, 1239.320], ["met4", 1954.920, 1.000], ["met4", 1900.520, 1239.320], ["met4", 1900.520, 1.000], ["met4", 1846.120, 1239.320], ["met4", 1846.120, 1.000], ["met4", 1791.720, 1239.320], ["met4", 1791.720, 1.000], ["met4", 1737.320, 1.000], ["met4", 1737.320, 1239.320], ["met4", 1682.920, 1.000], ["met4", 1682.920, 1239.320], ["met4", 1628.520, 1.000], ["met4", 1628.520, 1239.320], ["met4", 1574.120, 1.000], ["met4", 1574.120, 1239.320], ["met4", 1519.720, 1.000], ["met4", 1519.720, 1239.320], ["met4", 1465.320, 1.000], ["met4", 1465.320, 1239.320], ["met4", 1410.920, 1.000], ["met4", 1410.920, 1239.320], ["met4", 1356.520, 1.000], ["met4", 1356.520, 1239.320], ["met4", 1302.120, 1.000], ["met4", 1302.120, 1239.320], ["met4", 1247.720, 1.000], ["met4", 1247.720, 1239.320], ["met4", 1193.320, 1.000], ["met4", 1193.320, 1239.320], ["met4", 1138.920, 1.000], ["met4", 1138.920, 1239.320], ["met4", 1084.520, 1.000], ["met4", 1084.520, 1239.320], ["met4", 1030.120, 1.000], ["met4", 1030.120, 1239.320], ["met4", 975.720, 1.000], ["met4", 975.720, 1239.320], ["met4", 921.320, 1.000], ["met4", 921.320, 1239.320], ["met4", 866.920, 1.000], ["met4", 866.920, 1239.320], ["met4", 812.520, 1.000], ["met4", 812.520, 1239.320], ["met4", 758.120, 1.000], ["met4", 758.120, 1239.320], ["met4", 703.720, 1.000], ["met4", 703.720, 1239.320], ["met4", 649.320, 1.000], ["met4", 649.320, 1239.320], ["met4", 594.920, 1.000], ["met4", 594.920, 1239.320], ["met4", 540.520, 1.000], ["met4", 540.520, 1239.320], ["met4", 486.120, 1.000], ["met4", 486.120, 1239.320], ["met4", 431.720, 1.000], ["met4", 431.720, 1239.320], ["met4", 377.320, 1.000], ["met4", 377.320, 1239.320], ["met4", 322.920, 1.000], ["met4", 322.920, 1239.320], ["met4", 268.520, 1.000], ["met4", 268.520, 1239.320], ["met4", 214.120, 1.000], ["met4", 214.120, 1239.320], ["met4", 159.720, 1.000], ["met4", 159.720, 1239.320], ["met4", 105.320, 1.000], ["met4", 105.320, 1239.320], ["met4", 50.920, 1.000], ["met4", 50.920, 1239.320]]
sources.VGND = [["met5", 1.000, 1180.480], ["met5", 4960.280, 1180.480], ["met5", 1.000, 1126.080], ["met5", 4960.280, 1126.080], ["met5", 1.000, 1071.680], ["met5", 4960.280, 1071.680], ["met5", 1.000, 1017.280], ["met5", 4960.280, 1017.280], ["met5", 1.000, 962.880], ["met5", 4960.280, 962.880], ["met5", 1.000, 908.480], ["met5", 4960.280, 908.480], ["met5", 1.000, 854.080], ["met5", 4960.280, 854.080], ["met5", 1.000, 799.680], ["met5", 4960.280, 799.680], ["met5", 1.000, 745.280], ["met5", 4960.280, 745.280], ["met5", 1.000, 690.880], ["met5", 4960.280, 690.880], ["met5", 1.000, 636.480], ["met5", 4960.280, 636.480], ["met5", 1.000, 582.080], ["met5", 4960.280, 582.080], ["met5", 1.000, 527.680], ["met5", 4960.280, 527.680], ["met5", 1.000, 473.280], ["met5", 4960.280, 473.280], ["met5", 1.000, 418.880], ["met5", 4960.280, 418.880], ["met5", 1.000, 364.480], ["met5", 4960.280, 364.480], ["met5", 1.000, 310.080], ["met5", 4960.280, 310.080], ["met5", 1.000, 255.680], ["met5", 4960.280, 255.680], ["met5", 1.000, 201.280], ["met5", 4960.280, 201.280], ["met5", 1.000, 146.880], ["met5", 4960.280, 146.880], ["met5", 1.000, 92.480], ["met5", 4960.280, 92.480], ["met5", 1.000, 38.080], ["met5", 4960.280, 38.080], ["met4", 4919.720, 1.000], ["met4", 4919.720, 1239.320], ["met4", 4865.320, 1.000], ["met4", 4865.320, 1239.320], ["met4", 4810.920, 1.000], ["met4", 4810.920, 1239.320], ["met4", 4756.520, 1.000], ["met4", 4756.520, 1239.320], ["met4", 4702.120, 1239.320], ["met4", 4702.120, 1.000], ["met4", 4647.720, 1239.320], ["met4", 4647.720, 1.000], ["met4", 4593.320, 1239.320], ["met4", 4593.320, 1.000], ["met4", 4538.920, 1239.320], ["met4", 4538.920, 1.000], ["met4", 4484.520, 1239.320], ["met4", 4484.520, 1.000], ["met4", 4430.120, 1239.320], ["met4", 4430.120, 1.000], ["met4", 4375.720, 1239.320], ["met4", 4375.720, 1.000], ["met4", 4321.320, 1239.320], ["met4", 4321.320, 1.000], ["met4", 4266.920, 1239.320], ["met4", 4266.920, 1.000], ["met4", 4212.520, 1239.320], ["met4", 4212.520, 1.000], ["met4", 4158.120, 1239.320], ["met4", 4158.120, 1.000], ["met4", 4103.720, 1239.320], ["met4", 4103.720, 1.000], ["met4", 4049.320, 1.000], ["met4", 4049.320, 1239.320], ["met4", 3994.920, 1.000], ["met4", 3994.920, 1239.320], ["met4", 3940.520, 1239.320], ["met4", 3940.520, 1.000], ["met4", 3886.120, 1239.320], ["met4", 3886.120, 1.000], ["met4", 3831.720, 1239.320], ["met4", 3831.720, 1.000], ["met4", 3777.320, 1239.320], ["met4", 3777.320, 1.000], ["met4", 3722.920, 1239.320], ["met4", 3722.920, 1.000], ["met4", 3668.520, 1239.320], ["met4", 3668.520, 1.000], ["met4", 3614.120, 1239.320], ["met4", 3614.120, 1.000], ["met4", 3559.720, 1239.320], ["met4", 3559.720, 1.000], ["met4", 3505.320, 1239.320], ["met4", 3505.320, 1.000], ["met4", 3450.920, 1239.320], ["met4", 3450.920, 1.000], ["met4", 3396.520, 1239.320], ["met4", 3396.520, 1.000], ["met4", 3342.120, 1239.320], ["met4", 3342.120, 1.000], ["met4", 3287.720, 1.000], ["met4", 3287.720, 1239.320], ["met4", 3233.320, 1.000], ["met4", 3233.320, 1239.320], ["met4", 3178.920, 1239.320], ["met4", 3178.920, 1.000], ["met4", 3124.520, 1239.320], ["met4", 3124.520, 1.000], ["met4", 3070.120, 1239.320], ["met4", 3070.120, 1.000], ["met4", 3015.720, 1239.320], ["met4", 3015.720, 1.000], ["met4", 2961.320, 1239.320], ["met4", 2961.320, 1.000], ["met4", 2906.920, 1239.320], ["met4", 2906.920, 1.000], ["met4", 2852.520, 1239.320], ["met4", 2852.520, 1.000], ["met4", 2798.120, 1239.320], ["met4", 2798.120, 1.000], ["met4", 2743.720, 1239.320], ["met4", 2743.720, 1.000], ["met4", 2689.320, 1239.320], ["met4", 2689.320, 1.000], ["met4", 2634.920, 1239.320], ["met4", 2634.920, 1.000], ["met4", 2580.520, 1239.320], ["met4", 2580.520, 1.000], ["met4", 2526.120, 1.000], ["met4", 2526.120, 1239.320], ["met4", 2471.720, 1.000], ["met4", 2471.720, 1239.320], ["met4", 2417.320, 1239.320], ["met4", 2417.320, 1.000], ["met4", 2362.920, 1239.320], ["met4", 2362.920, 1.000], ["met4", 2308.520, 1239.320], ["met4", 2308.520, 1.000], ["met4", 2254.120, 1239.320], ["met4", 2254.120, 1.000], ["met4", 2199.720, 1239.320], ["met4", 2199.720, 1.000], ["met4", 2145.320, 1239.320], ["met4", 2145.320, 1.000], ["met4", 2090.920, 1239.320], ["met4", 2090.920, 1.000], ["met4", 2036.520, 1239.320], ["met4", 2036.520, 1.000], ["met4", 1982.120, 1239.320], ["met4", 1982.120, 1.000], ["met4", 1927.720, 1239.320], ["met4", 1927.720, 1.000], ["met4", 1873.320, 1239.320], ["met4", 1873.320, 1.000], ["met4", 1818.920, 1239.320], ["met4", 1818.920, 1.000], ["met4", 1764.520, 1.000], ["met4", 1764.520, 1239.320], ["met4", 1710.120, 1.000], ["met4", 1710.120, 1239.320], ["met4", 1655.720, 1.000], ["met4", 1655.720, 1239.320], ["met4", 1601.320, 1.000], ["met4", 1601.320, 1239.320], ["met4", 1546.920, 1.000], ["met4", 1546.920, 1239.320], ["met4", 1492.520, 1.000], ["met4", 1492.520, 1239.320], ["met4", 1438.120, 1.000], ["met4", 1438.120, 1239.320], ["met4", 1383.720, 1.000], ["met4", 1383.720, 1239.320], ["met4", 1329.320, 1.000], ["met4", 1329.320, 1239.320], ["met4", 1274.920, 1.000], ["met4", 1274.920, 1239.320], ["met4", 1220.520, 1.000], ["met4", 1220.520, 1239.320], ["met4", 1166.120, 1.000], ["met4", 1166.120, 1239.320], ["met4", 1111.720, 1.000], ["met4", 1111.720, 1239.320], ["met4", 1057.320, 1.000], ["met4", 1057.320, 1239.320], ["met4", 1002.920, 1.000], ["met4", 1002.920, 1239.320], ["met4", 948.520, 1.000], ["met4", 948.520, 1239.320], ["met4", 894.120, 1.000], ["met4", 894.120, 1239.320], ["met4", 839.720, 1.000], ["met4", 839.720, 1239.320], ["met4", 785.320, 1.000], ["met4", 785.320, 1239.320], ["met4", 730.920, 1.000], ["met4", 730.920, 1239.320], ["met4", 676.520, 1.000], ["met4", 676.520, 1239.320], ["met4", 622.120, 1.000], ["met4", 622.120, 1239.320], ["met4", 567.720, 1.000], ["met4", 567.720, 1239.320], ["met4", 513.320, 1.000], ["met4", 513.320, 1239.320], ["met4", 458.920, 1.000], ["met4", 458.920, 1239.320], ["met4", 404.520, 1.000], ["met4", 404.520, 1239.320], ["met4", 350.120, 1.000], ["met4", 350.120, 1239.320], ["met4", 295.720, 1.000], ["met4", 295.720, 1239.320], ["met4", 241.320, 1.000], ["met4", 241.320, 1239.320], ["met4", 186.920, 1.000], ["met4", 186.920, 1239.320], ["met4", 132.520, 1.000], ["met4", 132.520, 1239.320], ["met4", 78.120, 1.000], ["met4", 78.120, 1239.320], ["met4", 23.720, 1.000], ["met4", 23.720, 1239.320]]

# clock-domain crossings and asynchronous inputs
# The stitch picks each chain's last flop by placement, so the tail that meets scan_out changes from run to run,
# and it can be the source of a synchronized crossing (u_sat_if.drop_gray[7] in run r14). This entry comes first,
# so that it takes the path to scan_out before the crossing's own entry does.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "a chain that ends on an adc_clk or sat_clk flop meets scan_out, which carries data in the shift mode alone"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n", "sat_rst_n"]
reason = "each domain's reset is asserted asynchronously and released through its own trd_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync_q2"]
to = ["u_adc_fifo.u_core_reset_sync.sync_q1", "u_adc_fifo.u_core_reset_sync.sync_q2"]
reason = "the core reset also holds the FIFO's write side, released through a trd_reset_sync on adc_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.wr_gray", "u_adc_fifo.rd_gray"]
reason = "Gray-coded pointers of the sample FIFO, each bit through trd_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_reset_sync.sync_q2"]
reason = "the released ADC reset reaches the read side through trd_sync, which empties the FIFO on its fall"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_fifo.drop_gray", "u_sat_if.drop_gray"]
reason = "drop counters are Gray-coded on their own clock and cross bit by bit through trd_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_sat_if.req_q", "u_sat_if.ack_q"]
reason = "marker request and acknowledge of a four-phase handshake, each through trd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_sat_if.index_q"]
to = ["u_sat_if.marker_index_q"]
reason = "the marker index is held while the request is in flight and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_adc_fifo.entries"]
to = ["u_adc_fifo.data_q"]
reason = "FIFO words are read only below the synchronized write pointer"

# hand-off views, committed by make handoff-views and held to the layout of the run
[[rebuilt]]
committed = "views/angora_trd.lef"
built = "build/flow/handoff/angora_trd.lef"

[[rebuilt]]
committed = "views/angora_trd_*.lib"
built = "build/flow/handoff/angora_trd_*.lib"
