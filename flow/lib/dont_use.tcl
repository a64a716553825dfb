# DONT-USE CELLS
# Every entry is a pattern on kit cell names, for yosys (abc, dfflibmap) and openroad (set_dont_use) alike.
set dont_use_cells {}

# DFFHQx4 is the only plain flip-flop with a Q output and has no scan twin, so the scan swap could not replace it.
lappend dont_use_cells DFFHQx4_ASAP7_75t_*

# Negative-edge, set/reset and latch cells have no place in a design of rising-edge flip-flops with synchronous resets.
lappend dont_use_cells DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*

# Scan flip-flops are swapped in after synthesis and clock gates are instantiated by the RTL, never inferred.
lappend dont_use_cells SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*

# The late kit update bans the fractional-drive cells. The HB delay cells are among them, so hold is fixed with buffers.
lappend dont_use_cells *xp33_ASAP7_75t_* *xp67_ASAP7_75t_*

# The late kit update also bans SLVT cells with more than four inputs.
lappend dont_use_cells \
    A2O1A1O1Ixp25_ASAP7_75t_SL AO221x*_ASAP7_75t_SL AO222x*_ASAP7_75t_SL AO32x*_ASAP7_75t_SL AO322x*_ASAP7_75t_SL \
    AO33x*_ASAP7_75t_SL AO331x*_ASAP7_75t_SL AO332x*_ASAP7_75t_SL AO333x*_ASAP7_75t_SL AOI221x*_ASAP7_75t_SL \
    AOI322xp5_ASAP7_75t_SL OA221x*_ASAP7_75t_SL OA222x*_ASAP7_75t_SL OA33x*_ASAP7_75t_SL OA331x*_ASAP7_75t_SL \
    OA332x*_ASAP7_75t_SL OA333x*_ASAP7_75t_SL OAI221xp5_ASAP7_75t_SL AND5x*_ASAP7_75t_SL NAND5xp2_ASAP7_75t_SL \
    NOR5xp2_ASAP7_75t_SL OR5x*_ASAP7_75t_SL

# Full and half adders map slower than plain gates at the slow corner, so arithmetic goes to ABC as logic.
lappend dont_use_cells FAx1_ASAP7_75t_* HAxp5_ASAP7_75t_*

# RVT is read only for the ports' driving cell, which the budgets name. The design is LVT, with SLVT where repair needs it.
lappend dont_use_cells *_ASAP7_75t_R
