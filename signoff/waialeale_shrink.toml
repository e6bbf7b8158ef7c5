# ============================================================================
# waialeale_shrink.toml : sign-off configuration of the shrink revision
# ============================================================================

include = ["signoff/waialeale.limits.toml", "signoff/power_shrink.toml"]
name    = "waialeale-shrink"
design  = "design.json"

[files]
synth = "build/synth/results/ihp-sg13g2/waialeale/base/1_2_yosys.v"
odb   = "build/shrink/final.odb"
gds   = "build/shrink/final.gds"

# ------------------------------------------------------------------ ECO --
# The shrink starts from the base revision's scan-inserted database, with
# its chains stitched. Macros, placement, the clock tree and routing are
# redone inside the new outline.
[frozen]
start  = "build/base/scan.odb"
keep   = ["logic", "pins"]
reason = "the north strip goes to the neighbouring equalizer's second stepping, so the outline shrinks while the scan-inserted netlist stays equivalent and the west, east and south pins keep their exact shapes"

# ---------------------------------------------------------------- outline --
# The base die with its height cut for 56% utilization: 2,820.00 by
# 1,583.82 um
[[goal]]
figure = "die_area_um2"
max    = 4466373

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
reason = "the base revision makes its flops scan flops at the floorplan and stitches them into eight chains after placement, replacing the RTL's tied scan outputs, and the shrink keeps those chains; both test pins are held at their functional value"

# --------------------------------------------------------------- coverage --
[[coverage.exclude]]
module = "chol_solver"
text   = ["end else if (add_to_b) begin"]
reason = "the solver's issue program depends only on the job and the unit latencies; every multiplier B operand that it reads from the file is a product (an L entry, a pivot or a solution), so no adder result is forwarded to port B"

[[coverage.exclude]]
module = "chol_solver"
text   = ["end else if (scale_raw < -(EXP_BITS+1)'(63)) begin"]
reason = "the comparison sees only x, f and s read out of the solver; R' is at least the identity through the +1 loading, so they stay below 2^35, their exponent is at most 19 and scale_raw at least -30"

[[coverage.exclude]]
module = "mac_array"
text   = ["end else if (read_index < 6'd35) begin"]
reason = "read_index is a product's bank index (0 to 34) or the solver's accumulator index, which carries diagonal row offsets (at most 14) and conversion sources up to 34; both sequences are fixed and independent of the data"

[[coverage.exclude]]
module = "waialeale_pkg"
text   = ["if (k >= 8'd61 && k <= 8'd86)"]
reason = "the arm is taken for every training symbol in every pass and every checked LLR depends on it, but Verilator 5.046 emits no counter for an if arm whose body is a bare return, so the arm always reads 0"

# -------------------------------------------------------------- crossings --
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.req_tgl", "u_seq.ack_tgl"]
reason = "request and acknowledge toggles of the ring register handshake, each through a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
modes  = ["func"]
reason = "ring reset pin, asserted asynchronously and released through the ring domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes  = ["func"]
reason = "core reset pin, asserted asynchronously and released through the core domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage2", "u_ring.ring_blocked", "u_ring_reset_sync.stage2", "u_seq.core_blocked"]
reason = "each domain's reset and its blocked flag reach the other domain only through a two-flop synchronizer, which clears that side's handshake toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.req_write", "u_ring.req_addr", "u_ring.req_high", "u_ring.req_low"]
to     = ["u_seq.request_write", "u_seq.request_addr", "u_seq.request_wdata"]
reason = "ring request fields, held from before the request toggle until the acknowledge returns, and captured in the core on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_seq.ack_rdata"]
to     = ["u_ring.read_data"]
reason = "register read data, held from before the acknowledge toggle until the next request, and captured in the ring domain on the synchronized toggle"

# --------------------------------------------------------------- hand-off --
[[rebuilt]]
committed = "views/shrink/waialeale.lef"
built     = "build/shrink/views/waialeale.lef"

[[rebuilt]]
committed = "views/shrink/waialeale_*.lib"
built     = "build/shrink/views/waialeale_*.lib"

[[rebuilt]]
committed = "views/shrink/waialeale_pins.csv"
built     = "build/shrink/views/waialeale_pins.csv"

[[rebuilt]]
committed = "views/shrink/waialeale_spares.csv"
built     = "build/shrink/views/waialeale_spares.csv"
