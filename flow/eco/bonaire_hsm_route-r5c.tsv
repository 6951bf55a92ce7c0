# Threshold-voltage swaps on route-r5's close 11 (flow/scripts/vt_swap.tcl), written by hand from the
# own flat timing of route-r5b: two of the hold buffers at the head of scan_in[18] that close 10 moved
# to SLVT go back to the RVT master that hold repair gave them. Flat, shift mode, SS: -7.5 ps of hold
# on that path, about 14 ps more delay at SS for each swap; sign-off's view of the same path in
# mission mode at SS: +158.6 ps of setup.
hold15594 BUFx2_ASAP7_75t_R
hold15561 BUFx2_ASAP7_75t_R
