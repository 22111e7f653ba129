# ============================================================================
# settings.mk
# Flow settings by stage
# ============================================================================

# Run
THREADS        := 8

# Synthesis: ABC's -D value. The mapping script in flow/synth.tcl holds no
# {D}, so ABC maps by its own delay model and this value does not reach it.
ABC_DELAY_PS   := 7299

# Floorplan: core from (synthesized area with scan x 1.31 + SRAMs) / 0.53
CORE_W         := auto
CORE_H         := auto

# Placement
PLACE_DENSITY  := 0.60
