# ============================================================================
# waialeale.toml : sign-off configuration of the equalizer block
# ============================================================================

include = "signoff/waialeale.limits.toml"
name    = "waialeale-$variant"
design  = "design.json"

[vars]
variant = "base"

[files]
synth = "build/synth/results/ihp-sg13g2/waialeale/base/1_2_yosys.v"
odb   = "build/$variant/final.odb"
gds   = "build/$variant/final.gds"

# ------------------------------------------------------------------ SRAMs --
# Views from the kit's SRAM folder, as the flow uses them: the flow
# platform's Liberty gives A_DOUT a maximum capacitance in farads under a pF
# unit.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ------------------------------------------------------------------ modes --
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------- scan --
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops at the floorplan and are stitched into eight chains after global placement, replacing the RTL's tied scan outputs; both test pins are held at their functional value"
