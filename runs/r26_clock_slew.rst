r26: clock slew in the own clock check
======================================

The speed grade's job lists clock slew among the own checks, but no release had one: the
specification and the constraints set no limit on clock paths, and the sign-off's clocks
check judges the clock pins at TT (at most 60 ps). After r25 the own clock check gained
a report of the slew at every pin of the clock networks, found by walking back from each
register and memory clock pin through its drivers to the clock port, at the corner of
the run. The nets from the ports to the first buffers take their slew from the chip's
driver (the constraints' BUFx2) and are shown apart. Nothing is judged, because there
is no limit to judge against; the check still fails if it finds no clock network.

``make CONFIG=... check-clock`` on the five databases of r25 (same hashes, working tree
of this record's commit), worst pin in ps:

===================  =================  =================  ==================
configuration        trees, SS          trees, FF          port nets, SS / FF
===================  =================  =================  ==================
``pau``              70.2               64.9               79.9 / 38.3
``pau_compact``      71.9               60.7               90.1 / 43.1
``pau_eco``          70.2               64.9               79.9 / 38.3
``pau_compact_eco``  71.9               60.7               90.1 / 43.1
``pau_fast``         79.1               71.3               92.5 / 43.6
===================  =================  =================  ==================

The worst tree pins are buffer inputs: the first repeater of a memory's clock branch on
the releases (``clkmem_u_cur_buf_g_mem_2_u_mem_u_macro_0/A`` on ``pau``) and a
third-level buffer of the core tree on ``pau_fast`` (``clkbuf_2_0_0_clk_core/A``). At
TT the sign-off reads 24.5 ps at worst on ``pau_fast``'s clock pins. Were the sign-off's
60 ps applied at SS to every pin, every configuration would miss it; no target asks for
that, and the releases were not changed.
