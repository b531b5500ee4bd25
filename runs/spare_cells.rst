Spare cells (run 15)
====================

Release 1.0 has no spare cells, so any functional change after release needs a new placement. From run
15 on, ``flow/scripts/spare_cells.tcl`` puts clusters of spare gates on the L after global placement
(``place_global.tcl``, the hook after ``scan_stitch.tcl``), for later metal-only changes.

Each cluster holds one ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1`` and ``DFFHQNx1`` (all
``_ASAP7_75t_R``) and a ``TIELOx1_ASAP7_75t_R`` whose net ties every input low; every output is open.
The gates, the tie cell and its net are dont_touch, so that no repair sizes, buffers or removes them.
The flop is not: its clock pin is on ``core_clk``, and the tree builder clocks it as any other sink. The
spare flops are plain flops, not scan flops, and stay out of the chains; ``scripts/check_floorplan``
counts them apart (a flop named ``spare_*_dff`` with its D on its cluster's tie net) and still requires
every other flop to be a scan flop. Detailed placement legalizes them with the rest.

Places: one cluster on a 13 um grid wherever the L holds it 4 um clear of the SRAMs, and a ring of eight
at 10 um around the flops of each of the register port, the configuration bridge, the sequencer and the
saturation unit, where a late change is likeliest, where clear of the SRAMs (``VBR_SPARE_*`` in
``flow/settings/placement.mk``). On run 15's global placement::

    Spare cells: 84 clusters (65 on the grid, 19 in rings), 588 cells with their tie cells

that is 504 gates and flops and 84 tie cells. The clusters are named ``spare_WHERE_N`` (``WHERE`` is
``grid``, ``reg_port``, ``cfg_bridge``, ``sequencer`` or ``saturation_unit``), their cells
``spare_WHERE_N_KIND`` and ``spare_WHERE_N_tie``, and the tie net ``spare_WHERE_N_low``. ``make figures``
counts them as ``spare_cells`` (share of the placed cells, 0.8 to 1.5%), lists each cluster's place, and
fails on a cluster that is not whole, a cell not placed, an input not tied, an output on a net or a gate
not dont_touch (``tests/cases/figures_spare_cells`` is its failing case).

The first try connected the cells' supply pins by ``global_connect`` after making them dont_touch, which
the global connections skip (``ODB-0383``); the placed stage check (``check_stage.tcl``) failed on 1,008
supply pins of spare cells. They are now connected first.

Run 16 at sign-off
------------------

On run 16's final database (``make figures``)::

    spare_cells 1.20% 0.8..1.5% PASS
      588 spare cells in 84 clusters (grid 65, reg_port 5, cfg_bridge 5, sequencer 5, saturation_unit 4),
      504 gates and flops and 84 tie cells; 48282 cells without them

Every cluster was whole, placed, tied and open, and its gates dont_touch. Sign-off passed with the spares
in (run 16, commit 72bf2c1): equivalence (5,167 of 5,167 registers' next states and 229 of 229 outputs
proved against the synthesised netlist, which has no spare flop; the spare flops drive no net), LVS by
trace (no open or short over 48,715 nets), structure (no unlisted undriven net or unread input), and the
cell ceiling (40,094 cells, buffers and ties aside, against 150,000). The scan flush of the final netlist
shifted through all eight chains with the spare flops outside them (5,167 scan flops, 5,167 on the
chains). The cluster list with each cluster's place is in ``doc/integration.rst`` (section Spare cells).
