# Synthesis settings shared by every level

# The kit's default corner is the fast one, and ABC must map for the slow one.
export CORNER = WC

# LVT comes first, so flops and clock buffers are LVT. SLVT is added only where
# placed timing needs it, because it is limited to 35% of cells.
export ASAP7_USE_VT = LVT RVT

# The stock adder map (FAx1, HAxp5) and the generic ABC pass inside synth
# leave long carry chains, so both are off and the speed script maps alone.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Flop arrays such as the fill line buffers are registers by design.
export SYNTH_MEMORY_MAX_BITS = 16384
