Router markers at the macro pins
================================

The first detailed route of the whole block (global routing without overflow, 15.7% of the tracks
in use, tightest spot 114% near the B read windows) ended with 268 markers after four rounds, all on
M4 and V4::

   Violations left: 133 Metal Spacing on M4, 77 Short on M4, 53 Lef58EolKeepOut on M4,
   3 Cut Spacing on V4, 2 Lef58SpacingEndOfLine on M4.
     15 at ( 46.23 1.44 ) - ( 46.28 2.76 ): pins or wires hemmed in by obstructions or supply wires

264 of them lay on the pin edge of u_c0 (x = 46.18 µm, y = 0 to 34 µm) and four at u_b1. Each
macro pin is a 24 nm square on M4 at the macro's edge, and the macro's own M4 supply rails start
24 nm further in, outside its M4 obstruction. At u_c0 the router dropped a V4 straight onto each
pin and then widened the short M4 stub into a patch that reached in over the rails::

   - _1434_ ( u_c0.u_macro rdata_out[3] ) ( u_c0.rd_data\[3\]$_DFF_P_ D )
     + ROUTED M4 ( 46195 1596 ) RECT ( 4 -12 54 12 )
       NEW M5 ( 46188 1596 ) ( * 1692 )

At the mirrored u_c1 the same pins were entered along M4 from 0.66 µm away and stayed clean.

Two fixes were tried on the same global routes:

=========================================================  ==============
Change                                                     Markers left
=========================================================  ==============
none                                                       268
M4 blocked over each macro beyond its 24 nm pin strip      1,251
M5 blocked over a strip along each pin edge                0
=========================================================  ==============

Blocking M4 left the router no room for its patches anywhere near the pins and made things worse.
Blocking M5 from 0.25 µm outside to 0.1 µm inside each pin edge, over the height of the pins, keeps
vias off the pins, so every pin is entered along M4. The global routing stage now makes these
strips before it routes. The route then closed with no marker in the fourth round, in 16 s on
4 threads, and check_antennas found nothing (the kit has no antenna rules).

The first fill also failed with ``DPL-0050 No fillers found for RVTN``: the tap cells are of the R
flavour, so the gaps beside them need R fillers. Fillers of all three flavours are now given.
