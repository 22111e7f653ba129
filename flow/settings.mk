# ============================================================================
# settings.mk
# Flow settings by stage
# ============================================================================

# Run
THREADS        := 8

# Floorplan: core from (synthesized area with scan x 1.2 + SRAMs) / 0.53
CORE_W         := auto
CORE_H         := auto

# Placement
PLACE_DENSITY  := 0.60
