include = "signoff/ferrite_mvt.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ferrite_mvt.v"
def = "build/flow/7_place_repair.def"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "The kit's SRAM views limit these pins to 0.04 ns, which no cell meets at the slow corner; they are held to the design's limit in the constraints"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops are swapped in after the floorplan and stitched after global placement"
