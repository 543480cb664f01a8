Top floorplan
=============

The top ``counter_engine`` is a rectangle that holds the eight slices, the
PLL and the top's own logic. Slices 0 to 3 sit upright (R0) above a
horizontal spine and slices 4 to 7 are mirrored (MX) below it, so that both
rows face the spine with their pin edges. The PLL sits at the north edge in
a bay between slices 1 and 2, and a second bay of the same width lies
between slices 5 and 6. The spine and the two bays hold the top's cells. All
other gaps are channels and carry wires only.

The floorplan hook (``flow/counter_engine/floorplan.tcl``) reads the outlines
of ``counter_slice`` and ``core_pll`` from their LEF views when it runs, so
every position below follows the views in use. The figures given here come
from the abstract of the placed slice (94.824 x 187.65 um) and are estimates
until the routed slice replaces it.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Gap
     - Width
     - Carries
   * - west edge to slices 0 and 4
     - 10 um
     - the scan ports of both rows, on their way to the spine
   * - between the two slices of a pair
     - 10 um
     - the power grid
   * - east, north and south edges
     - 4 um
     - the power grid and, on the north edge, the PCS pins
   * - PLL bay and lower bay
     - 116 um
     - top logic (the PLL and its keep-out in the PLL bay)
   * - spine
     - 48 um
     - top logic and the buses between the top and the slices

The die is the sum of these gaps and the slice outlines, rounded up to the
site width (0.054 um) and the row height (0.27 um):

- width = 10 + 4 x 94.824 + 2 x 10 + 116 + 4 = 529.3 um, drawn as 529.470 um
- height = 4 + 2 x 187.65 + 48 + 4 = 431.3 um, drawn as 431.46 um

The core ends at the slices' outer edges on the north, east and south sides,
so the 4 um edge channels have no rows. On the west side it starts 1.08 um
from the die edge. ``place_macro`` moves each slice onto the M5 track grid of
its pins, which widens the west channel to 10.032 um and changes the others
by at most 0.03 um. Every channel stays under the specification's 12 um.

Bays
----

A bay is 116 um wide: the PLL's 60 um, the 8 um keep-out on each side and
20 um of slack on each side. The PLL is centered in its bay with its north
edge on the slices' north edge (237.648, 382.41). The bays were 78 um wide,
with 1 um of slack, up to tree 6. There the lower bay held the FIFOs and
the merge at 30% of its area in cells, and the detailed route still left
6,075 of its 6,777 markers in it, nine in ten of them on M2 and M3, where
the cells' pins are reached (Top clock tree 6). The wider bays give the
same cells half as much area again. The keep-out is the PLL's
outline grown by 8 um, clipped to the core. The rows under it are cut, so
that no tap or cell can be placed there, and a hard placement blockage keeps
the placer and the repairs out of it. Routing is allowed over the keep-out,
but not over the PLL, whose LEF obstructs M1 to M7.

The bay below the PLL holds the PCS ingress and egress, the dispatcher and
the clock root. The lower bay holds the response FIFOs and the merge.

Global placement keeps the FIFOs and the merge in the lower bay as a
placement region (``flow/counter_engine/regions.tcl``). The region's
members are the FIFO storage and pointers, the merge's lane and credit
registers, and the combinational cells that feed them, 18,717 cells and
4,261 um2 in the bay's 14,227 um2. Without the region the placer drew them
into the spine center beside the dispatcher, where global route overflowed.
The region is removed after global placement, so legalization, repair and
the clock tree move and add cells freely.

Spine
-----

The spine height comes from the wires that cross its busiest vertical cut,
which the plan counts as 1,016 (Plan, Floorplan). They run on M4 (0.048 um
pitch) and M6 (0.064 um pitch), which give 36.5 tracks per um of height,
and 27.3 after the 25% that global routing holds back. At 80% use of those
tracks the cut needs 46.5 um, so the spine is 48 um, and 48.06 um once its
edges are on the row grid.

Rows
----

Rows narrower than 14 um are removed beside every macro, which leaves rows
only in the spine and in the two bays. The channels get neither cells nor
taps. The rows keep 1.08 um from each slice.

Pins
----

The slices obstruct M1 to M6 over their whole outline, and M7 runs north to
south, so a bus cannot turn above a slice. The PCS buses therefore enter
over the two 28 um strips between the slices and the PLL (keep-out and
slack) and run down them into the bay below the PLL.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Window
   * - ``pcs_req_data``, ``pcs_req_valid``, ``pcs_req_credit``
     - north
     - M5, M7
     - west strip, from 8.25 um to 0.25 um west of the PLL
   * - ``pll_ref_clk``
     - north
     - M7
     - 8.5 um west of the PLL, in the slack beside the keep-out
   * - ``clk_out``
     - north
     - M7
     - 8.5 um east of the PLL
   * - ``pcs_ready``, ``pcs_rsp_credit``, ``pcs_rsp_valid``, ``pcs_rsp_data``
     - north
     - M5, M7
     - east strip, from 0.25 um to 8.25 um east of the PLL
   * - ``s_axi_*``, ``axi_clk_out``, the three resets, ``test_clk``,
       ``test_mode``, ``scan_enable``, ``scan_in[183:144]``,
       ``scan_out[183:144]``
     - west
     - M4, M6
     - the spine's height
   * - ``scan_in[71:0]``, ``scan_out[71:0]`` (slices 0 to 3)
     - west
     - M4, M6
     - 48 um above the spine
   * - ``scan_in[143:72]``, ``scan_out[143:72]`` (slices 4 to 7)
     - west
     - M4, M6
     - 48 um below the spine

Each strip holds 261 pins on 291 tracks (M5 and M7 at one track apart), so
the bus bits cannot be kept in one ordered group, and the pin placer orders
them. Pins are at least one track apart on their layer.

Power grid
----------

VDD and VSS feed the top's cells and the slices. VDD_PLL feeds the PLL only,
and VSS is shared. The slices' M6 straps are their supply pins, and the top
joins them with its M7 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of a VDD and VSS pair
     - Where
   * - M1, M2
     - 0.018 um
     - 0.54 um (rails)
     - top rows
   * - M5
     - 0.12 um
     - 10.8 um
     - core, cut around the slices
   * - M6
     - 0.288 um
     - 10.8 um
     - core, cut around the slices
   * - M7
     - 0.544 um
     - 10.8 um
     - whole core, over the slices too
   * - M8
     - 1.6 um
     - 10.8 um
     - whole core but the PLL grid
   * - M9
     - 1.6 um
     - 10.8 um
     - whole core but the PLL grid, pins of VDD and VSS

The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9
a cut pitch of 0.114 um, since the default arrays break the kit's cut
spacing on V6 and V8.

The PLL has a grid of its own over its outline. M8 and M9 straps (1.6 um,
VSS and VDD_PLL alternating at 3.6 um) land on the PLL's M7 supply pins. A
1.6 um VSS ring on M8 and M9, 1 um outside the PLL, takes the ends of the
core's M7 VSS straps, so VSS is joined in metal. VDD_PLL has no shape
outside the ring.

Bumps
-----

The bumps are the feed points of the grid. Each rail has one bump every
54 um in both directions (five strap pitches), and the VSS bumps sit 27 um
east of the VDD bumps. A bump lands on the nearest M9 strap of its rail. It
is fed at three points 6 um apart along that strap, under a 16 um pad. Bumps
whose pad would overlap the keep-out are left out. VDD_PLL has four bumps,
on its second and second-to-last M9 straps at a third and two thirds of
their length, and they are the net's pins. VSS has four more bumps over the
PLL, placed in the same way on the PLL grid's VSS straps. Without them the
PLL's VSS current ran through the ring into the core's straps, and the drop
at the PLL was 3.81% on tree 6, against the top's 2.0%. The power grid stage writes the
feed points of all three nets to ``build/counter_engine/reports/bumps.toml``
in the form that the sign-off configuration takes.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Feed points
   * - VDD
     - 78
     - 234
   * - VSS
     - 74 (70, and 4 over the PLL)
     - 214
   * - VDD_PLL
     - 4
     - 4

IR drop
-------

The static drop of a slice cell is the drop of the top grid at the slice's
M6 pins plus the drop inside the slice. The specification's 3% is therefore
shared: 1.0% inside a slice and 2.0% in the top grid, for each supply.

The top grid's share is estimated as a sheet fed at the bumps. Each VDD
bump feeds a 54 x 54 um cell. M8 and M9 put a 1.6 um strap of each rail
every 10.8 um, so at the 0.4 ohm per square that sign-off takes for them
each layer acts as a sheet of 0.4 x 10.8 / 1.6 = 2.7 ohm per square. The
drop from a pad of about 4 um radius to the edge of its cell (30.5 um) is
I x 2.7 / (2 pi) x (ln(30.5 / 4) - 0.5) = 0.66 ohm x I. At 2 W per mm2 and
0.7 V a bump carries 8.3 mA, which gives 5.5 mV. The M7 straps and the via
stacks down to the slices' M6 pins add less than 0.5 mV, since each crossing
carries under 0.4 mA. The estimate is 6 mV, 0.9% of 0.7 V, against the 2.0%
share. VDD_PLL carries 7.1 mA (5 mW) through four bumps and drops about
1 mV. Sign-off's ir check with the workload's power is the measurement.
