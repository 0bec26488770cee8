r16: the reset ECO's first layouts and its crossing check
=========================================================

``make CONFIG=pau_eco gds`` and ``make CONFIG=pau_compact_eco gds`` in the working tree of
commit 081a9f7 with the ECO's files added (``eco/``, ``make/eco.mk``, the ECO
configurations) ran ``eco/eco.tcl`` on each release database, unchanged from r15
(``b701286783b185f9`` and ``48770cca74b14271``), and wrote the final views and GDS. The
test patch did not exist yet, so the bench was the released one on the patched RTL.

The ECO stage
-------------

The script found the ten port buffers by query. Four of the release outline's ten are
inverters (``pix_tready``, ``dec_tvalid``, ``rec_tvalid``, ``cfg_irq``), five on the
compact outline (``ref_tready`` too), so those take an OR2 with the pin's complement and the
rest an AND2 with the pin's level::

    ECO gate dec_tvalid: _35117_ (INVx1_ASAP7_75t_SL) now reads eco_gate_dec_tvalid (OR2x2_ASAP7_75t_L) on net641 and eco_rst_core
    ECO gate cfg_bvalid: port_buffer_cfg_bvalid (BUFx2_ASAP7_75t_L) now reads eco_gate_cfg_bvalid (AND2x2_ASAP7_75t_L) on port_net_cfg_bvalid and eco_rst_ctrl_n
    ECO 17 cells added, 0 moved, 0 removed, 0 resized, fill aside

Two tries failed before that, each on a cause in the script:

- The first stopped at the first rewired port buffer: the routed database holds 538 cells
  under dont_touch from its repairs, and the database refuses to disconnect their pins.
  The script now lifts the flag on the cells and nets it rewires and sets every flag back
  at the end.
- The second added 22 cells and moved 7 of the release's (among them the port buffers of
  ``pix_tready`` and both reset pins, by 0.05 to 0.54 um), which the script's own count
  caught and stopped on. The repair step legalizes the buffers it inserts by shifting
  neighbours. Every placed cell is now locked while it runs, and the script places the
  repair's buffers on fill like the gates.

The sign-off's netlist reader then refused the layout, because each root cell and its
net had one name (``eco_rst_core_complement``); the cells are now ``eco_rst_*_buffer`` and
``eco_rst_*_inverter`` and their nets ``eco_rst_*_n`` and ``eco_rst_*``.

Crossings (design review, case E3)
----------------------------------

``signoff run signoff/pau_eco.toml --only crossings`` on the first ECO database, with an
entry of scheme ``other`` for the reset pins' new fan-out ahead of the reset entry::

    FAIL  crossings    3 of 4 items passed
          fail other/rst_core_n: rst_core_n, rst_ctrl_n, pix_tready, ref_tready, dec_tvalid and 7 more:
          matches no crossing that an earlier entry has not taken

``crossings.tsv`` lists three crossings, the reset pins into ``u_rst_core.stage1``,
``u_rst_ctrl.stage1`` and ``u_rst_tag.stage1``, all taken by the reset entry, which passes.
The check finds crossings only into registers, and the pins reach no other register. With
the gates (``eco_gate_*``) as the entry's ends instead of the ports the result was the same,
and without the entry the check passed (3 of 3). The case E3 foresaw (the check failing on
the pins' new fan-out) did not occur, and the entry that the ECO's plan asks for cannot be
expressed to the command. The entry stays in both ECO configurations with its reason, a
``tool:`` row for each keeps the item open in ``signoff/pending``, and
``make check-reset-fanout`` stands in: it traces each pin through the final database and
requires exactly its synchronizers' first stages and its domain's valid and ready ports.
On the release database it fails (no port reached), as it does on a copy of the ECO
database with the record valid's gate moved to the control reset.

Whole sign-off of the first layouts
-----------------------------------

=======================================  =====================  =====================
figure                                   pau_eco                pau_compact_eco
=======================================  =====================  =====================
cells added / moved / removed / resized  17 / 0 / 0 / 0         18 / 0 / 0 / 0
nets rerouted                            29                     see r17
setup at SS, ``clk_core``                +41.3 ps               see r17
hold at FF                               +12.3 ps               see r17
static IR drop                           2.28%                  see r17
power on the workload                    92.2 mW                see r17
mutants, all / control                   27 of 30 / 18 of 20    see r17
=======================================  =====================  =====================

On ``pau_eco`` (out folder ``eco_full1``) every check passed but four:

- crossings, as above.
- frozen: the configuration listed ``FILLER_*`` under ``except``, and the check counts no
  fill, so the name matched no change. The except was removed.
- faults: ``released_rtl`` did not fail the bench, since no test of the ECO existed yet.
- record: ``runs/signoff.csv`` had no row for the configuration yet.

The own checks on ``pau_eco`` stopped at the four-state reset check: the released bench
refuses to run when the valid and ready outputs do not start unknown, and with the gates
they start low while the pins are low. That bench is one of those that the test patch
changes.
