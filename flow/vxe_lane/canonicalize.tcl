# Arrays to word registers before synthesis
# Synthesis would otherwise widen small arrays (the histograms, the product
# pairs) into memories of two 80-bit words, and their flops would take names
# such as histogram_x[0][10] for word 1 bit 0, which sign-off's comparison
# with the RTL reads as a different register.
yosys memory_collect
yosys memory_map
yosys opt_clean
