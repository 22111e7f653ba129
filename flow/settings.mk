# ============================================================================
# settings.mk
# Flow settings by stage
# ============================================================================

# Run
THREADS        := 8

# Synthesis: ABC's -D value. The mapping script in flow/synth.tcl holds no
# {D}, so ABC maps by its own delay model and this value does not reach it.
ABC_DELAY_PS   := 7299

# Floorplan: a 2:1 core on the row grid (404 rows, 6,363 sites) sized from
# the routed occupancy of run r25, whose core of 3,024 x 1,512 um held 54.3%
# of cells, taps and macros before fill: 3,054.24 x 1,527.12 um gives about
# 53.2% for the same occupancy, and with margins of 20.16 and 22.68 um a die
# of 4.866e6 um2, inside the outline goal of 4.77e6 to 4.95e6 um2.
# "auto" sizes the core from (synthesized area with scan x 1.31 + SRAMs)
# / 0.53 instead.
CORE_W         := 3054.24
CORE_H         := 1527.12

# Placement
PLACE_DENSITY  := 0.60
