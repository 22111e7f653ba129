# ============================================================================
# settings.mk
# Flow settings by stage
# ============================================================================

# Run
THREADS        := 8

# Synthesis: ABC's -D value. The mapping script in flow/synth.tcl holds no
# {D}, so ABC maps by its own delay model and this value does not reach it.
ABC_DELAY_PS   := 7299

# Floorplan: the smallest 2:1 core on the row grid whose die (with margins
# of 20.16 and 22.68 um) meets the outline goal of 4.77e6 um2: 4.772e6 um2.
# The stitched placement fills 48.4% of it (CI); at r21's growth of 1.131
# from there to routing that is about 55%, above the 53% +/- 1 target, so
# the outline may still grow within the goal once a routed run measures it.
# "auto" sizes the core from (synthesized area with scan x 1.31 + SRAMs)
# / 0.53 instead.
CORE_W         := 3024.00
CORE_H         := 1512.00

# Placement
PLACE_DENSITY  := 0.60
