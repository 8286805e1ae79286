# Kept out of synthesis and repair: the platform's crowded small drives, scan flops and clock
# gates (they come in by swap and by instance), DFFHQx4 (it has no scan twin), latches, and
# SLVT flops, since SLVT is for logic on late paths only.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4_*
  DHLx*
  DLLx*
  DFF*_SL
}
