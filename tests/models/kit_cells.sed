# The kit ships RVT models only, and zero-delay simulation cannot see drive strength, so every
# LVT and SLVT cell takes its RVT model and every flip-flop and clock gate one own model.
s/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g
s/\bDFFHQNx[0-9]+_ASAP7_75t_R\b/DFFHQNx1_ASAP7_75t_L/g
s/\bSDFHx[0-9]+_ASAP7_75t_R\b/SDFHx1_ASAP7_75t_L/g
s/\bICGx[0-9A-Za-z]+_ASAP7_75t_R\b/ICGx2_ASAP7_75t_L/g
