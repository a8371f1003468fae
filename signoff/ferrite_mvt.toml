include = "signoff/ferrite_mvt.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ferrite_mvt.v"
def = "build/flow/11_finish.def"
gds = "build/flow/11_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Run-time copies of the kit's LEFs with an antenna gate area on every input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "The kit's SRAM views limit these pins to 0.04 ns, which no cell meets at the slow corner; they are held to the design's limit in the constraints"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.creq_toggle", "u_apb.domain_reset", "u_out_fifo.rptr_gray", "u_out_fifo.wptr_gray", "u_rec_fifo.rptr_gray", "u_rec_fifo.wptr_gray", "u_stop.stopped", "u_tables.cack_toggle", "u_time.stale"]
reason = "Gray FIFO pointers, the APB request and answer toggles, the domain reset requests and the acquisition status bits, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_clk_rst.u_acq_rst.sync_q", "u_clk_rst.u_core_rst.sync_q", "u_clk_rst.u_link_rst.sync_q"]
reason = "The chip reset enters only the reset synchronizers; each domain's reset state is read by the other domains through status synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.creq_write", "u_apb.creq_wdata", "u_apb.creq_addr"]
to = ["u_tables.req_write", "u_tables.req_wdata", "u_tables.req_addr"]
reason = "APB request words, held until the core takes them after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_tables.cack_rdata", "u_tables.cack_err"]
to = ["u_apb.prdata", "u_apb.pslverr"]
reason = "Core answer words, held until the APB side takes them after the synchronized answer toggle"

[[crossing]]
scheme = "qualified"
from = ["u_rec_fifo.entries"]
to = ["u_dispatch.entry"]
reason = "Record FIFO entries, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_out_fifo.entries"]
to = ["u_link.data_q"]
reason = "Output FIFO entries, read only behind the synchronized write pointer"

[[crossing]]
scheme = "static"
from = ["u_apb.cfg_window", "u_apb.cfg_level", "u_apb.cfg_shape", "u_apb.cfg_fit_lead"]
reason = "WINDOW, LEVEL, SHAPE_SELECT and FIT_LEAD may be changed only while no event is open and every lane is idle (interface specification, Registers)"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are 32-bit words at byte addresses; the byte offset within a word is ignored"

[power]
# Feed points at the die edges: met5 strap ends on the west and east edges, met4 on the north
# and south, 1 um inside the die
sources.VDD = [
    ["met4", 50.83, 1584.76],
    ["met4", 105.11, 1584.76],
    ["met4", 159.39, 1584.76],
    ["met4", 213.67, 1584.76],
    ["met4", 267.95, 1584.76],
    ["met4", 322.23, 1584.76],
    ["met4", 376.51, 1584.76],
    ["met4", 430.79, 1584.76],
    ["met4", 485.07, 1584.76],
    ["met4", 539.35, 1584.76],
    ["met4", 593.63, 1584.76],
    ["met4", 647.91, 1584.76],
    ["met4", 702.19, 1.00],
    ["met4", 702.19, 1584.76],
    ["met4", 756.47, 1584.76],
    ["met4", 810.75, 1584.76],
    ["met4", 865.03, 1584.76],
    ["met4", 919.31, 1584.76],
    ["met4", 973.59, 1584.76],
    ["met4", 1027.87, 1584.76],
    ["met4", 1082.15, 1584.76],
    ["met4", 1136.43, 1584.76],
    ["met4", 1190.71, 1584.76],
    ["met4", 1244.99, 1584.76],
    ["met4", 1299.27, 1584.76],
    ["met4", 1353.55, 1584.76],
    ["met4", 1407.83, 1584.76],
    ["met4", 1462.11, 1.00],
    ["met4", 1462.11, 1584.76],
    ["met4", 1516.39, 1.00],
    ["met4", 1516.39, 1584.76],
    ["met4", 1570.67, 1.00],
    ["met4", 1570.67, 1584.76],
    ["met4", 1624.95, 1.00],
    ["met4", 1624.95, 1584.76],
    ["met4", 1679.23, 1.00],
    ["met4", 1679.23, 1584.76],
    ["met4", 1733.51, 1.00],
    ["met4", 1733.51, 1584.76],
    ["met4", 1787.79, 1.00],
    ["met4", 1787.79, 1584.76],
    ["met4", 1842.07, 1.00],
    ["met4", 1842.07, 1584.76],
    ["met4", 1896.35, 1.00],
    ["met4", 1896.35, 1584.76],
    ["met4", 1950.63, 1.00],
    ["met4", 1950.63, 1584.76],
    ["met4", 2004.91, 1.00],
    ["met4", 2004.91, 1584.76],
    ["met4", 2059.19, 1.00],
    ["met4", 2059.19, 1584.76],
    ["met4", 2113.47, 1.00],
    ["met4", 2113.47, 1584.76],
    ["met4", 2167.75, 1584.76],
    ["met4", 2222.03, 1584.76],
    ["met4", 2276.31, 1584.76],
    ["met4", 2330.59, 1584.76],
    ["met4", 2384.87, 1584.76],
    ["met4", 2439.15, 1584.76],
    ["met4", 2493.43, 1584.76],
    ["met4", 2547.71, 1584.76],
    ["met4", 2601.99, 1.00],
    ["met4", 2601.99, 1584.76],
    ["met4", 2656.27, 1584.76],
    ["met4", 2710.55, 1584.76],
    ["met4", 2764.83, 1584.76],
    ["met4", 2819.11, 1584.76],
    ["met4", 2873.39, 1584.76],
    ["met4", 2927.67, 1584.76],
    ["met4", 2981.95, 1584.76],
    ["met4", 3036.23, 1584.76],
    ["met4", 3090.51, 1584.76],
    ["met5", 1.00, 38.08],
    ["met5", 1.00, 65.28],
    ["met5", 1.00, 92.48],
    ["met5", 1.00, 119.68],
    ["met5", 1.00, 146.88],
    ["met5", 1.00, 174.08],
    ["met5", 1.00, 201.28],
    ["met5", 1.00, 228.48],
    ["met5", 1.00, 255.68],
    ["met5", 1.00, 282.88],
    ["met5", 1.00, 310.08],
    ["met5", 1.00, 337.28],
    ["met5", 1.00, 364.48],
    ["met5", 1.00, 391.68],
    ["met5", 1.00, 418.88],
    ["met5", 1.00, 446.08],
    ["met5", 1.00, 473.28],
    ["met5", 1.00, 500.48],
    ["met5", 1.00, 527.68],
    ["met5", 1.00, 554.88],
    ["met5", 1.00, 582.08],
    ["met5", 1.00, 609.28],
    ["met5", 1.00, 636.48],
    ["met5", 1.00, 663.68],
    ["met5", 1.00, 690.88],
    ["met5", 1.00, 718.08],
    ["met5", 1.00, 745.28],
    ["met5", 1.00, 772.48],
    ["met5", 1.00, 799.68],
    ["met5", 1.00, 826.88],
    ["met5", 1.00, 854.08],
    ["met5", 1.00, 881.28],
    ["met5", 1.00, 908.48],
    ["met5", 1.00, 935.68],
    ["met5", 1.00, 962.88],
    ["met5", 1.00, 990.08],
    ["met5", 1.00, 1017.28],
    ["met5", 1.00, 1044.48],
    ["met5", 1.00, 1071.68],
    ["met5", 1.00, 1098.88],
    ["met5", 1.00, 1126.08],
    ["met5", 1.00, 1153.28],
    ["met5", 1.00, 1180.48],
    ["met5", 1.00, 1207.68],
    ["met5", 1.00, 1234.88],
    ["met5", 1.00, 1262.08],
    ["met5", 1.00, 1289.28],
    ["met5", 1.00, 1316.48],
    ["met5", 1.00, 1343.68],
    ["met5", 1.00, 1370.88],
    ["met5", 1.00, 1398.08],
    ["met5", 1.00, 1425.28],
    ["met5", 1.00, 1452.48],
    ["met5", 1.00, 1479.68],
    ["met5", 1.00, 1506.88],
    ["met5", 1.00, 1534.08],
    ["met5", 1.00, 1561.28],
    ["met5", 3144.48, 38.08],
    ["met5", 3144.48, 65.28],
    ["met5", 3144.48, 92.48],
    ["met5", 3144.48, 119.68],
    ["met5", 3144.48, 146.88],
    ["met5", 3144.48, 174.08],
    ["met5", 3144.48, 201.28],
    ["met5", 3144.48, 228.48],
    ["met5", 3144.48, 255.68],
    ["met5", 3144.48, 282.88],
    ["met5", 3144.48, 310.08],
    ["met5", 3144.48, 337.28],
    ["met5", 3144.48, 364.48],
    ["met5", 3144.48, 391.68],
    ["met5", 3144.48, 418.88],
    ["met5", 3144.48, 446.08],
    ["met5", 3144.48, 473.28],
    ["met5", 3144.48, 500.48],
    ["met5", 3144.48, 527.68],
    ["met5", 3144.48, 554.88],
    ["met5", 3144.48, 582.08],
    ["met5", 3144.48, 609.28],
    ["met5", 3144.48, 636.48],
    ["met5", 3144.48, 663.68],
    ["met5", 3144.48, 690.88],
    ["met5", 3144.48, 718.08],
    ["met5", 3144.48, 745.28],
    ["met5", 3144.48, 772.48],
    ["met5", 3144.48, 799.68],
    ["met5", 3144.48, 826.88],
    ["met5", 3144.48, 854.08],
    ["met5", 3144.48, 881.28],
    ["met5", 3144.48, 908.48],
    ["met5", 3144.48, 935.68],
    ["met5", 3144.48, 962.88],
    ["met5", 3144.48, 990.08],
    ["met5", 3144.48, 1017.28],
    ["met5", 3144.48, 1044.48],
    ["met5", 3144.48, 1071.68],
    ["met5", 3144.48, 1098.88],
    ["met5", 3144.48, 1126.08],
    ["met5", 3144.48, 1153.28],
    ["met5", 3144.48, 1180.48],
    ["met5", 3144.48, 1207.68],
    ["met5", 3144.48, 1234.88],
    ["met5", 3144.48, 1262.08],
    ["met5", 3144.48, 1289.28],
    ["met5", 3144.48, 1316.48],
    ["met5", 3144.48, 1343.68],
    ["met5", 3144.48, 1370.88],
    ["met5", 3144.48, 1398.08],
    ["met5", 3144.48, 1425.28],
    ["met5", 3144.48, 1452.48],
    ["met5", 3144.48, 1479.68],
    ["met5", 3144.48, 1506.88],
    ["met5", 3144.48, 1534.08],
    ["met5", 3144.48, 1561.28],
]
sources.VSS = [
    ["met4", 23.69, 1584.76],
    ["met4", 77.97, 1584.76],
    ["met4", 132.25, 1584.76],
    ["met4", 186.53, 1584.76],
    ["met4", 240.81, 1584.76],
    ["met4", 295.09, 1584.76],
    ["met4", 349.37, 1584.76],
    ["met4", 403.65, 1584.76],
    ["met4", 457.93, 1584.76],
    ["met4", 512.21, 1584.76],
    ["met4", 566.49, 1584.76],
    ["met4", 620.77, 1584.76],
    ["met4", 675.05, 1584.76],
    ["met4", 729.33, 1.00],
    ["met4", 729.33, 1584.76],
    ["met4", 783.61, 1584.76],
    ["met4", 837.89, 1584.76],
    ["met4", 892.17, 1584.76],
    ["met4", 946.45, 1584.76],
    ["met4", 1000.73, 1584.76],
    ["met4", 1055.01, 1584.76],
    ["met4", 1109.29, 1584.76],
    ["met4", 1163.57, 1584.76],
    ["met4", 1217.85, 1584.76],
    ["met4", 1272.13, 1584.76],
    ["met4", 1326.41, 1584.76],
    ["met4", 1380.69, 1584.76],
    ["met4", 1434.97, 1584.76],
    ["met4", 1489.25, 1.00],
    ["met4", 1489.25, 1584.76],
    ["met4", 1543.53, 1.00],
    ["met4", 1543.53, 1584.76],
    ["met4", 1597.81, 1.00],
    ["met4", 1597.81, 1584.76],
    ["met4", 1652.09, 1.00],
    ["met4", 1652.09, 1584.76],
    ["met4", 1706.37, 1.00],
    ["met4", 1706.37, 1584.76],
    ["met4", 1760.65, 1.00],
    ["met4", 1760.65, 1584.76],
    ["met4", 1814.93, 1.00],
    ["met4", 1814.93, 1584.76],
    ["met4", 1869.21, 1.00],
    ["met4", 1869.21, 1584.76],
    ["met4", 1923.49, 1.00],
    ["met4", 1923.49, 1584.76],
    ["met4", 1977.77, 1.00],
    ["met4", 1977.77, 1584.76],
    ["met4", 2032.05, 1.00],
    ["met4", 2032.05, 1584.76],
    ["met4", 2086.33, 1.00],
    ["met4", 2086.33, 1584.76],
    ["met4", 2140.61, 1584.76],
    ["met4", 2194.89, 1584.76],
    ["met4", 2249.17, 1584.76],
    ["met4", 2303.45, 1584.76],
    ["met4", 2357.73, 1584.76],
    ["met4", 2412.01, 1584.76],
    ["met4", 2466.29, 1584.76],
    ["met4", 2520.57, 1584.76],
    ["met4", 2574.85, 1584.76],
    ["met4", 2629.13, 1.00],
    ["met4", 2629.13, 1584.76],
    ["met4", 2683.41, 1584.76],
    ["met4", 2737.69, 1584.76],
    ["met4", 2791.97, 1584.76],
    ["met4", 2846.25, 1584.76],
    ["met4", 2900.53, 1584.76],
    ["met4", 2954.81, 1584.76],
    ["met4", 3009.09, 1584.76],
    ["met4", 3063.37, 1584.76],
    ["met4", 3117.65, 1584.76],
    ["met5", 1.00, 24.48],
    ["met5", 1.00, 51.68],
    ["met5", 1.00, 78.88],
    ["met5", 1.00, 106.08],
    ["met5", 1.00, 133.28],
    ["met5", 1.00, 160.48],
    ["met5", 1.00, 187.68],
    ["met5", 1.00, 214.88],
    ["met5", 1.00, 242.08],
    ["met5", 1.00, 269.28],
    ["met5", 1.00, 296.48],
    ["met5", 1.00, 323.68],
    ["met5", 1.00, 350.88],
    ["met5", 1.00, 378.08],
    ["met5", 1.00, 405.28],
    ["met5", 1.00, 432.48],
    ["met5", 1.00, 459.68],
    ["met5", 1.00, 486.88],
    ["met5", 1.00, 514.08],
    ["met5", 1.00, 541.28],
    ["met5", 1.00, 568.48],
    ["met5", 1.00, 595.68],
    ["met5", 1.00, 622.88],
    ["met5", 1.00, 650.08],
    ["met5", 1.00, 677.28],
    ["met5", 1.00, 704.48],
    ["met5", 1.00, 731.68],
    ["met5", 1.00, 758.88],
    ["met5", 1.00, 786.08],
    ["met5", 1.00, 813.28],
    ["met5", 1.00, 840.48],
    ["met5", 1.00, 867.68],
    ["met5", 1.00, 894.88],
    ["met5", 1.00, 922.08],
    ["met5", 1.00, 949.28],
    ["met5", 1.00, 976.48],
    ["met5", 1.00, 1003.68],
    ["met5", 1.00, 1030.88],
    ["met5", 1.00, 1058.08],
    ["met5", 1.00, 1085.28],
    ["met5", 1.00, 1112.48],
    ["met5", 1.00, 1139.68],
    ["met5", 1.00, 1166.88],
    ["met5", 1.00, 1194.08],
    ["met5", 1.00, 1221.28],
    ["met5", 1.00, 1248.48],
    ["met5", 1.00, 1275.68],
    ["met5", 1.00, 1302.88],
    ["met5", 1.00, 1330.08],
    ["met5", 1.00, 1357.28],
    ["met5", 1.00, 1384.48],
    ["met5", 1.00, 1411.68],
    ["met5", 1.00, 1438.88],
    ["met5", 1.00, 1466.08],
    ["met5", 1.00, 1493.28],
    ["met5", 1.00, 1520.48],
    ["met5", 1.00, 1547.68],
    ["met5", 1.00, 1574.88],
    ["met5", 3144.48, 24.48],
    ["met5", 3144.48, 51.68],
    ["met5", 3144.48, 78.88],
    ["met5", 3144.48, 106.08],
    ["met5", 3144.48, 133.28],
    ["met5", 3144.48, 160.48],
    ["met5", 3144.48, 187.68],
    ["met5", 3144.48, 214.88],
    ["met5", 3144.48, 242.08],
    ["met5", 3144.48, 269.28],
    ["met5", 3144.48, 296.48],
    ["met5", 3144.48, 323.68],
    ["met5", 3144.48, 350.88],
    ["met5", 3144.48, 378.08],
    ["met5", 3144.48, 405.28],
    ["met5", 3144.48, 432.48],
    ["met5", 3144.48, 459.68],
    ["met5", 3144.48, 486.88],
    ["met5", 3144.48, 514.08],
    ["met5", 3144.48, 541.28],
    ["met5", 3144.48, 568.48],
    ["met5", 3144.48, 595.68],
    ["met5", 3144.48, 622.88],
    ["met5", 3144.48, 650.08],
    ["met5", 3144.48, 677.28],
    ["met5", 3144.48, 704.48],
    ["met5", 3144.48, 731.68],
    ["met5", 3144.48, 758.88],
    ["met5", 3144.48, 786.08],
    ["met5", 3144.48, 813.28],
    ["met5", 3144.48, 840.48],
    ["met5", 3144.48, 867.68],
    ["met5", 3144.48, 894.88],
    ["met5", 3144.48, 922.08],
    ["met5", 3144.48, 949.28],
    ["met5", 3144.48, 976.48],
    ["met5", 3144.48, 1003.68],
    ["met5", 3144.48, 1030.88],
    ["met5", 3144.48, 1058.08],
    ["met5", 3144.48, 1085.28],
    ["met5", 3144.48, 1112.48],
    ["met5", 3144.48, 1139.68],
    ["met5", 3144.48, 1166.88],
    ["met5", 3144.48, 1194.08],
    ["met5", 3144.48, 1221.28],
    ["met5", 3144.48, 1248.48],
    ["met5", 3144.48, 1275.68],
    ["met5", 3144.48, 1302.88],
    ["met5", 3144.48, 1330.08],
    ["met5", 3144.48, 1357.28],
    ["met5", 3144.48, 1384.48],
    ["met5", 3144.48, 1411.68],
    ["met5", 3144.48, 1438.88],
    ["met5", 3144.48, 1466.08],
    ["met5", 3144.48, 1493.28],
    ["met5", 3144.48, 1520.48],
    ["met5", 3144.48, 1547.68],
    ["met5", 3144.48, 1574.88],
]
