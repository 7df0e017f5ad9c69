# =============================================================================
# molfetta_tdi.toml
# Sign-off configuration of the flat block
# =============================================================================

include = "signoff/molfetta_tdi.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/molfetta_tdi/1_synth.v"
odb   = "build/molfetta_tdi/6_final.odb"
gds   = "build/molfetta_tdi/6_final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
