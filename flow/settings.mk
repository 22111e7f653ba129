# ============================================================================
# settings.mk
# Flow settings by stage
# ============================================================================

# Run
THREADS        := 8

# Synthesis: ABC maps for this delay, below the 7299 ps period, since it
# sees neither wires nor the fanout trees that placement builds
ABC_DELAY_PS   := 7299

# Floorplan: core from (synthesized area with scan x 1.2 + SRAMs) / 0.53
CORE_W         := auto
CORE_H         := auto

# Placement
PLACE_DENSITY  := 0.60
