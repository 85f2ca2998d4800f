Floorplan
=========

The quad is 359.42 um square. A router stands in each corner, 5 um in from
the die edge, with its outer edges toward the edge of the die. The vertical
arm between the west and east routers is 40 um wide and holds all of the
top's logic and its eight queue memories. The horizontal arm between the
north and south routers is a plain channel of 11.9 um, and so is the 5 um ring
round the die. The router is 154.71 x 168.75 um, 14 um taller than it is
wide, which is what keeps the outline square with arms of 40 and 12 um.

.. image:: images/quad_placed.png
   :width: 480

The placed quad of run quad-07, with the routers drawn as their abstracts.

.. image:: images/router_placed.png
   :width: 400

The placed router of run router-05, in its own frame.

Router outline
--------------

The outline is sized from the first synthesis, at the specification's
starting utilization of 56 %. Utilization is the area of the cells after
the scan swap, with the memories, over the core. The swap is part of the
floorplan step, so the scan flops count from the start.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Memories, 8 of 8.36 x 33.6 um and 2 of 8.36 x 42.0 um
     - 2,949
   * - Cells after the scan swap (RTL 1b59969, 57,338 cells)
     - 11,273
   * - Total
     - 14,222

At 56 % the core needs 14,222 / 0.56 = 25,396 um2. A core w wide and
w + 14 tall with w (w + 14) = 25,396 um2 gives w = 152.5 um. On the site and
row grid the core is 152.55 x 166.59 um (25,413 um2, 55.96 %), and a margin
of 1.08 um on every side makes the die 154.71 x 168.75 um. The RTL of 41d9045
fills the same core to 56.0 % at the floorplan and 59.0 % once placed.

Router memories
---------------

Each mesh port's pair of flit memories stands against the edge of its link,
with its pins toward the logic, so that the input register between pin and
memory is short. The low half of the flit is in the memory nearer the low
data pins. The pairs are found by tracing each memory's write data back to
the flit inputs that feed it, so the script needs no instance names. The two
route tables face each other across a 20 um gap in the middle of the core,
where the shared lookup and the allocators sit.

.. list-table::
   :header-rows: 1

   * - Memories
     - Edge
     - Arrangement
     - Orientation
   * - ``xo`` pair
     - West
     - Stacked against the edge, centred on its height
     - MY, pins east
   * - ``yo`` pair
     - North
     - Back to back against the edge, centred on its width
     - R0 and MY, pins west and east
   * - ``xi`` pair
     - East
     - Stacked against the edge, centred at 66 % of its height, above the
       local port's pins
     - R0, pins west
   * - ``yi`` pair
     - South
     - Back to back against the edge, centred at 37.5 % of its width,
       west of the control pins
     - R0 and MY, pins west and east
   * - Tables T0 and T1
     - None
     - Middle of the core, 20 um apart
     - MY and R0, pins toward each other

Every memory's y is on the 48 nm grid, which puts its pins on M4 tracks in
R0 and MY, and every x is on the placement site. A memory either touches the
core edge or stands at least 14 um from anything else, because a row piece
narrower than 14 um beside a macro gets no tap. The rows keep 2 um from every
memory, and a soft margin keeps the placer's cells 4 um away.

Router pins
-----------

Pins are named in the router's own frame, which is the north-west copy's.
Pins on the west and east edges are on M6 and those on the north and south
edges on M5, so that they can pass over the memories, whose obstructions
reach M4. No pin stands within a track of a supply strap on its layer.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Stretch of the edge
   * - ``xo_*``
     - West
     - 4 % to 96 % of the height
   * - ``yo_*``
     - North
     - 4 % to 96 % of the width
   * - ``xi_*``
     - East
     - 35 % to 97 % of the height
   * - ``lc_*``
     - East
     - 2 % to 31 % of the height, at the inner corner
   * - ``yi_*``
     - South
     - 3 % to 74 % of the width
   * - ``scan_in[k]``, ``scan_out[k]``
     - South
     - Within 1 um of (k + 0.5) / 8 of the width
   * - ``cfg_*``, ``epoch``, ``draining``, ``port_dead``, ``set_busy``,
       ``discard``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``
     - South
     - 78 % to 98 % of the width, ``clk`` last, nearest the inner corner

On every link, each output bit and the input bit of the same name stand on
neighbouring tracks, outputs first. A mirrored neighbour has its pins at the
same places, so each inner-link wire across the arm or channel is offset by
one track from a straight line. Low data bits come first along the edge,
then the framing bits and credits, then the high data bits.

Router power grid
-----------------

The core grid has M1 and M2 rails, M5 straps of 0.12 um at a pitch of
5.4 um for each net, and M6 straps of 0.288 um at 10.8 um. Both strap sets
are centred on the core. The M6 straps run in pairs, a VSS strap 1.2 um below
a VDD strap, so that each net has a strap within 3.2 um of the north and south
core edges. With alternating straps the top VDD strap stood 7.3 um inside the
core, and sign-off read 1.03 % of drop beside it against the router's 1 %
share. The M6 straps are the router's supply pins, and the quad lands its M7
straps on them wherever they cross, so the router has no ring. Each memory
gets M5 straps of 0.12 um at a pitch of 2.16 um, joined to its M4 rails,
because the core straps are too sparse to be sure of crossing an 8.36 um
macro. Signals route on M2 to M6.

Router scan
-----------

Every flop is swapped for its scan twin after the floorplan. The kit's scan
flops have only a QN output, so each stage of a chain inverts. The eight
chains are stitched after global placement along a serpentine of 5.4 um
column bands, cut into runs of equal length, one run to each eighth of the
width, so that every chain begins and ends near its own pins on the south
edge. Each run ends on the flop nearer its output pin.

Router clock tree
-----------------

The tree is built from the clock pin at the inner corner in LVT ``BUFx12``,
with a bound of 30 ps on its skew, because the registers on port paths must
lie within 30 ps of the mean arrival and the tree builder otherwise spends
skew on timing. Clock wires are estimated at M5's resistance (19 ohm/um)
rather than the platform's 51 ohm/um, and the tree is routed on M4 to M6.
The memories' clock pins are taken off the clock before the tree is built.
Each memory then gets a buffer of its own beside its clock pins, fed from the
net that feeds the nearest leaf buffer, so that it is clocked with the
registers around it without loading a leaf.

The constraints are read again once the tree is built, because port budgets
count from the mean arrival at the registers, and setup and hold are then
repaired at SS and FF together, hold to 5 ps. Most shift paths need a hold
buffer at FF, since the 8 ps hold uncertainty and the derates on the
unshared clock path exceed a flop's clock-to-output, so the hold buffers
``HB1xp67`` to ``HB4xp67`` are allowed, unlike the platform's other small
cells.

Quad clock tree
---------------

A trunk of SLVT ``BUFx16f`` runs from the ``clk`` pin in the south-west
corner up the west ring to the horizontal channel and along the channel to
the centre of the cross, a buffer at the pin and then one every 60 um, seven
in all over 357 um. At the centre four branch buffers, one offset toward each
router, drive the routers' clock pins, which sit at their inner corners, so
the four branches are alike and the north-east router is as far from the tap
as the others. A fifth buffer at the centre starts the tree of the top's own
registers. The trunk and branches are kept as built, and the tree builder
builds the top's tree below the fifth buffer. LVT ``BUFx12`` took 318 ps to
the routers' pins, which left their registers near the 650 ps limit.

A router's registers are clocked its own insertion after its clock pin. The
insertion is taken from the router's slow timing view, and delay cells are
put ahead of the top's tree until the mean arrival at the top's registers is
within 10 ps of the routers' registers at SS. The queue memories' clock pins
are handled as in the router.

Ring straps
-----------

The boundary links cross the ring straight from their die pins to the
routers' outer edges, on M5 to the north and south and on M6 to the west and
east. Where a core strap of the same layer lay on a router pin's track in the
ring, the link had no way into the pin, and detailed routing left 18
violations there. Those pieces of strap are taken out after the grid is built,
with the vias to them, and the ring's rails stay fed by the straps beside
them. Keeping the straps out of the ring altogether cut the rails off from
the grid and dropped 23 % of the supply at the clock buffers in the
south-west corner in the flow's own analysis.

Queue memory columns
--------------------

The memories' M4 pins are 24 nm wide at the memory's edge and their supply
stripes start 48 nm in. Where an M5 track crosses a pin column, the router
reaches the pins by vias whose M4 enclosure comes within the end-of-line
keep-out of the stripes. The east column, flush against its routers, left
1,364 such violations, so each column stands the fewest sites from flush
that keep its pin column clear of the M5 tracks (three sites for the east
column, none for the west).

Quad outline
------------

.. list-table::
   :header-rows: 1

   * - Direction
     - Sum
     - Size (um)
   * - Across
     - 5 + 154.71 + 40.0 + 154.71 + 5
     - 359.42
   * - Up
     - 5 + 168.75 + 11.92 + 168.75 + 5
     - 359.42

The routers are placed R0 in the north-west corner, MY in the north-east,
MX in the south-west and R180 in the south-east, and each is known by the
boundary link on its ``xo`` port (``w0``, ``e0``, ``w1`` and ``e1``). Placed
on the routing tracks, the arm is 40.00 um, the channel 11.94 um and the ring
4.95 to 5.04 um.

Vertical arm
------------

The arm's width is set by the core ports. The NW and NE core ports have 260
pins each, all on the north edge of the arm, and the SW and SE ports as many
on the south edge. A core's pins take the half of the arm on its own side,
about 19 um. There M5 holds 172 of them two tracks apart, once the supply
straps are kept clear, and M7 the other 88. A narrower arm would push the
pins onto single tracks.

Each network interface's pair of queue memories stands against its router's
inner edge, beside the router's local port pins, with its own pins toward the
middle of the arm. Standing flush leaves no row piece between memory and
router, and the 23.2 um between the two columns holds the logic. The north
pairs start at the bottom of their routers and the south pairs end at the
top of theirs, so the epoch controller, APB3 slave and fault synchronisers
fill the middle of the arm at the level of the channel.

Channels and ring
-----------------

The horizontal arm carries the inner links between the north and south
routers and the wires from the west edge to the centre. A soft blockage keeps
the placer's logic out of it and leaves room for buffers. The ring holds the
port buffers of the boundary links. These are inserted after global
placement, each at its own pin, because the placer moved them out of the
thin ring (run record ``runs/quad-port-buffers.rst``).

Quad pins
---------

.. list-table::
   :header-rows: 1

   * - Group
     - Edge and place
     - Layer
   * - Boundary links ``n0``, ``n1`` / ``s0``, ``s1``
     - North / south edge, each pin facing the router pin that it joins
     - M5
   * - Boundary links ``w0``, ``w1`` / ``e0``, ``e1``
     - West / east edge, each pin facing its router pin
     - M6
   * - ``core_nw_*``, ``core_ne_*``
     - North edge, in the arm, each core on its own side
     - M5 and M7
   * - ``core_sw_*``, ``core_se_*``
     - South edge, in the arm
     - M5 and M7
   * - ``apb_*``, ``pclk``, ``presetn``
     - West edge, from 5 um below to 5 um above the channel
     - M4
   * - ``link_fault``, ``scan_*``, ``test_mode``, ``rst_n``
     - West edge, as the APB3 pins
     - M6
   * - ``clk``
     - South edge, 1.5 to 3.5 um from the south-west corner
     - M5

The tile's clock spine taps the quad at the ``clk`` pin in the south-west
corner.

Quad power grid
---------------

The grid has M1 and M2 rails and M5 and M6 straps as in the router for the
arm's own cells, M7 straps in VDD and VSS pairs, M8 straps of 1.6 um at
5.4 um and M9 straps of 1.6 um at 16.2 um. The M9 straps are the quad's supply
pins. Each router is joined from the M7 straps to its M6 pins, and the queue
memories get their own M5 straps as in the router.

Sign-off's drop analysis feeds the current of a router or a memory into each
of its supply pins at the macro's centre line. With single M7 straps every
10.8 um, which stood 5 um from the routers' centre line, the M6 pins between
them dropped 5.6 % of the supply against the quad's 2 % share, and with M8 at
16.2 um the queue memories dropped 4 %. M7 therefore runs over each router
column in pairs of 0.576 um straps, 0.3 um apart and 5.4 um from pair to
pair, with one pair astride the centre line, and one such pair stands astride
each memory column. The kit's deck allows M7 at most 0.64 um wide (rule
M7.W.2), which the first pairs of 0.8 um broke in the quad's sign-off run. The middle of the arm keeps single 0.544 um straps at 10.8 um,
so that M7 there has free tracks for the core ports' pins. All positions
follow from the macros' placement.

.. list-table:: Drop of the quad's grid in sign-off's analysis, layout of quad-10 with the grid rebuilt
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M7 single at 10.8 um, M8 at 16.2 um
     - 5.60 %
     - 3.96 %
   * - M8 at 5.4 um
     - 4.73 %
     - 3.23 %
   * - M7 pairs of 0.8 um over routers and memories, M8 at 5.4 um
     - 1.27 %
     - 1.34 %
   * - M7 pairs of 0.576 um over routers and memories, M8 at 5.4 um
     - 1.39 %
     - 1.65 %

The first row is the sign-off run of quad-10 itself. The others rebuild the
grid on the same layout and repeat that run's analysis, with the same
instance powers, outside sign-off. The kit's rules want 45 nm between V6 cuts,
so the M6 to M7 vias use a cut pitch of 0.078 um, and the M8 to M9 vias a
pitch of 0.114 um.

Revision B
----------

Revision B moves the SE core port's 260 pins from the south edge of the
vertical arm to the east edge, in front of the horizontal arm, and leaves
every other pin, cell and wire of revision A where it is except those
listed in the specification, section Revision B. The positions below were
read from revision A's routed quad DEF of run quad-14, and those of the
moved pins, nets and cells from revision B's DEF of run quad-b-11, the
final build, an ECO of quad-14. A figure of an earlier build names its
run.

East edge pins
~~~~~~~~~~~~~~

On the east edge the pins of link ``e1`` end at 167.01 um and those of
``e0`` begin at 192.45 um, which leaves 25.4 um free around the horizontal
arm (173.79 to 185.73 um). As on the west edge, the core pins take the
stretch from 5 um below to 5 um above the arm, 168.79 to 190.73 um
(21.94 um), on the horizontal layers M4 and M6. A track is free when it
keeps a pitch clear of the M6 supply straps, which cross the arm at
176.44 um (VSS) and 181.84 um (VDD), with short pieces at 171.04 um and
187.24 um in the ring.

.. list-table:: Pin places on the east edge, 168.79 to 190.73 um
   :header-rows: 1

   * - Layer
     - Track pitch
     - Free tracks
     - Places two tracks apart
     - Pins
   * - M4
     - 48 nm
     - 457
     - 228
     - 228
   * - M6
     - 64 nm
     - 316
     - 157
     - 32
   * - Both
     -
     - 773
     - 385
     - 260

Two tracks apart the 260 pins fill 68 % of the places. Inside the arm's
own 11.94 um there would be only 209 such places, so the pins extend into
the ring in front of the routers' corners, as the west edge's pins do. M4
takes as many pins as it holds two tracks apart, in the order
``inj_data[0]`` to ``inj_data[127]`` and ``ej_data[0]`` to
``ej_data[99]``. M6 takes the other 32, spread over the stretch with the
four control pins (``inj_valid``, ``ej_ready``, ``inj_ready``,
``ej_valid``) in the middle, which lies inside the arm. The pins are
placed as the other edge pins are, by the same procedures.

Wiring
~~~~~~

Each net leaves its pin along its track, crosses the 4.95 um ring and runs
west through the east half of the horizontal arm to its mouth at the
vertical arm (x = 199.75 um), about 155 um. It then turns south in the east
half of the vertical arm, over the SE queue memories (x = 191.21 to
199.57 um, obstructions up to M4) or beside them, and reaches the SE NI's
cells. On quad-14 the NI cells at the ends of the moved paths lie at
x = 180.0 to 198.5 um and 1.1 to 89.6 um above the south edge. In
quad-b-11 a moved path, counted as the routed length of its nets from pin
to NI cell, measures 263 to 413 um, 349 um on average.

In revision A (quad-14) the east half of the horizontal arm carries wire
equal to about 15 full tracks on M4 and 14 on M6, mostly the one-track
offsets of the inner links between the NE and SE routers. The 260 nets were
planned to take 260 of the 421 tracks that M4 (249) and M6 (172, clear of
the straps) have there. In quad-b-11 the arm carries about 137 full tracks
on M4 and 145 on M6, 282 of the 421 tracks or 67 %. Between the memories
of the south arm and its middle (x = 179.75 to 199.75 um) revision A uses
about 116 full tracks of the 410 on M5 and 76 of the 307 on M7, and
quad-b-11 about 190 and 183, which leaves M5 and M7 together at 52 % of
their tracks.

The ECO routes the nets that it changes on M4 to M7, because M2 has four
times the resistance of M6. Kept off M2 and M3, these nets overfill the
global router's derated capacity (a tenth of each layer held back) on 556
gcell edges by 940 tracks after the edit of quad-b-11, against 119 edges
on the whole layer range in run quad-b-02 on quad-11. The edges most over
that capacity, by 4 tracks, lie in the horizontal arm just east of its
mouth (x = 200.1 to 208.1 um). The repair rounds route their nets again
globally, and the last of them leaves an overflow of 596 tracks.

Every moved net crosses the mouth of the horizontal arm. In quad-b-08 the
global route held back a quarter of each layer, and its last update left
an overflow of 1,846 tracks, with the edges most over capacity at the
mouth. With revision A's wires held, the detailed router could not make
room there and followed the global route round the congestion. It took
ten ``core_se_ej_data`` nets between two repeaters, which stood 115 to
127 um apart, down the vertical arm to the south edge, east along it and
up over the SE router on M7, 373 to 390 um in all. The slew at the inputs
of the repeaters at their ends then failed sign-off (specification,
section Revision B). Because the arm has free tracks, the global route
now holds back only a tenth. In quad-b-11 no net that the ECO routes is
longer than 197 um.

The detailed router left no violation, but it still took parts of some of
the changed nets down to M2 and M3. The specification, section Revision B,
gives their share in quad-b-11 and in the earlier builds. A trial of
quad-b-04 on quad-11 with ``inj_data`` and the control pins on M6 and
``ej_data`` on M4 left 5.2 % of the long nets' wire on M2 and M3, against
5.6 % in quad-b-04 itself, and gave no timing gain, so the pin layers
stand.

Every net of revision A that the ECO does not route again keeps its wiring
through the detailed route. In quad-b-11 the wiring of 1,401 nets differs
from quad-14's, and of these only 23 touch neither a moved pin nor a
changed cell. Each of the 23 crosses a cell placed anew on M1 or M2 and was
left to the router for that reason. No clock net is re-wired.

Cells
~~~~~

Each port buffer is moved to its pin, into the ring or the mouth of the
horizontal arm at the pin's height (x = 354.5 to 357.6 um). The net behind
it gets repeaters at a spacing derived from the repeater cell and the wire.

The repeater is ``BUFx4f_ASAP7_75t_R``. In the SS Liberty
(``asap7sc7p5t_INVBUF_RVT_SS_nldm_220122``) its rise delay at 20 ps input
slew grows by 1.61 ps per fF of load over the table, which is a drive
resistance Rd of 1.61 kohm, and extrapolates to d0 = 23.5 ps at zero load.
Its input capacitance Cin is 0.95 fF. The flow's wire values are 20.3
ohm/um and 0.189 fF/um on M4, 19.3 ohm/um and 0.172 fF/um on M5, 11.9
ohm/um and 0.176 fF/um on M6, and 12.5 ohm/um and 0.147 fF/um on M7. A
segment of length L that a repeater drives and that ends at the next
repeater's input has the delay

  T(L) = a + b L + 0.38 r c L^2

with a = d0 + Rd Cin = 25.0 ps and b = Rd c + r Cin, for wire resistance r
and capacitance c per um. The delay per length, T / L, is least at
L = sqrt(a / (0.38 r c)). With the mean values of M4 and M5 (r = 19.8
ohm/um, c = 0.181 fF/um) this gives 136 um, and with those of M6 and M7
(12.2 ohm/um, 0.162 fF/um) 183 um. The ECO uses 136 um, because the pins
are on M4 and the nets run south on M5.

A moved path's planned length L is measured from the port buffer west
along the horizontal arm, no further than its mouth at x = 199.75 um, and
then south at the x of the cells that it reaches. The path gets
ceil(L / 136) - 1 repeaters, at least one, and a buffer from the old pins
counts as one of them. Repeaters and such buffers are placed at equal steps
along the path, L divided by their number plus one. Repeaters stand in the
horizontal arm's rows east of its mouth, or in the vertical arm's rows
where their net runs south. None stands in the horizontal arm west of the
mouth.

In quad-b-11 the planned paths measure 251.5 to 347.0 um and take 494
repeaters. Before placing them, the ECO counts the free sites: 103,174 of
the 103,821 sites in the 43 rows of the horizontal arm east of its mouth,
and 95,772 of 181,310 in the 639 rows of the vertical arm from
x = 180.04 um to its east side, against the 3,952 sites that 494
``BUFx4f`` take. After legalisation 260 repeaters stand in the horizontal
arm between x = 222.3 and 272.8 um and y = 175.0 and 184.4 um, and 234 in
the vertical arm between x = 179.6 and 197.6 um and y = 103.4 and
163.6 um. None stands west of the mouth. After the edit's legalisation no
repeater or moved buffer lay more than 17.4 um from its planned place. The
12 buffers from the old pins stand between x = 186.4 and 201.1 um and
y = 171.5 and 175.0 um, three in the horizontal arm, 0.6 to 1.4 um east
of the mouth, and nine at the top of the vertical arm. The 107 resized
cells that the legaliser shifted moved by 0.92 um at most, counted as the sum of
the shifts along x and y. Only the new, moved and reshaped cells are
legalised. Every other instance is locked during legalisation, and the
fillers are removed before it and placed again after routing.

Checks
------

``scripts/check_floorplan.tcl`` reads each level's placed DEF and flow
settings and holds them to this floorplan: outline, utilization between 50
and 66 % once placed, memory edges, orientation and pin tracks, memories
facing logic, keep-outs, a tap within 30 um of every cell in its row, pin
sides and stretches, the one-track pairs of the inner edges, channel widths,
routing and supply layers, every scan chain traced from port to port, with
none ending on a synchroniser's first stage, and the scan enable's buffer
tree. ``make floorplan-check``
runs it on both levels, and ``make floorplan-check-bad`` runs it on a router
with a memory turned outward, a pin on the wrong edge, a chain cut open, a
flop off the scan enable and a cell in a keep-out, and fails unless the check
names each fault.

Results
-------

Setup and hold are at SS in ``func`` mode with ideal clocks and placement
parasitics, and congestion is from a trial global route. The memories have a
typical view only, so figures through them are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Gcell edges over capacity
   * - Router
     - router-05
     - 65,221
     - 59.0 %
     - +28.2
     - 0
     - +17.4
     - 76
   * - Quad, own logic
     - quad-07
     - 24,987
     - 87.4 % with routers
     - +0.9
     - 0
     - +23.2
     - 0

Clock trees, routing, DRC, the power grid's drop and the timing corners
other than SS have not been run on this floorplan.
