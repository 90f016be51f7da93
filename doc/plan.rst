Ginan-VS design specification
=============================

Ginan-VS is the vertex shader of an embedded display GPU. It runs a VLIW
program of up to 512 bundles of 128 bits on batches of eight vertices, in
two lanes of four, and exports the shaded vertices to the primitive
assembler. The GPU carries two instances of the block. We implement it as
one flat block, ``ginan_vs``, in ASAP7 at a 0.952 ns core clock
(1.05 GHz), with 36 SRAM macros and about 85,000 placed cells.

The ports, the interface rules and the registers are specified in
``doc/interface.rst``. This document covers the machine, its arithmetic,
its pipeline, memories, clocks, modes, floorplan and power plan.

Operation
---------

A batch is 4 x LANES vertices. With LANES = 2, lane 0 takes vertices 0 to 3
and lane 1 takes vertices 4 to 7. The sequencer issues one bundle every
eight cycles. Each lane runs that bundle for its four vertices in turn, two
cycles each. A vec4 operation uses those two cycles on the lane's two FP32
fused multiply-adders: components x and y in the first cycle, z and w in
the second.

A program of N bundles takes 8N cycles per batch. The input and output
buffers are double-buffered, so the next batch's attributes load and the
previous batch's outputs leave while a batch runs. Interface.rst states the
batch start rule and the rate condition 8 max(A, E) + 24 <= 8N.

Every result of a bundle is written back before the next bundle reads the
same vertex's registers, eight cycles later. The machine has no interlocks
and no bypass, so a program sees plain sequential semantics. Branch
conditions are uniform over the batch (a boolean state register or the loop
counter), so the vertices never diverge. Per-vertex choices use compare and
select in the vec4 slot.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - unit
     - module
     - function
   * - sequencer
     - ``sequencer``
     - bundle memory in two banks of 256, fetch and decode, jumps and calls
       on boolean state, one hardware loop, four-entry call stack, end of
       program, batch start and buffer handover
   * - state load
     - ``state_load``
     - writes bundles, every lane's constant copy and the state registers
       from the ld\_ port; orders loads against batches
   * - attribute input
     - ``attr_input``
     - takes attributes from the attr\_ port into the free half of each
       lane's input buffer
   * - lane
     - ``lane`` (LANES copies)
     - register files, operand collector, vec4, scalar and address slots,
       result writes
   * - operand collector
     - ``collector``
     - three temporary reads, a constant read and an attribute read,
       source select, swizzle and negate, three operands
   * - vec4 slot
     - ``vec4_slot``
     - two FP32 fused multiply-adders (``fma32``)
   * - scalar slot
     - ``scalar_slot``
     - RCP, RSQ, EX2, LG2, SIN, COS by table and quadratic, conversions
   * - address slot
     - ``address_slot``
     - per-vertex address register a0 for relative constant reads
   * - export
     - ``export_unit``, ``export_port``
     - reads both lanes' output buffers in vertex order and drives exp\_
   * - ring node
     - ``ring_node``
     - the register ring on ring_clk, the control and status registers on
       clk, and the handshake between them

Wrappers hide the technology: ``ram_256x128`` and ``regfile_128x64`` for the
macros, ``clock_gate`` for the integrated clock gate, ``reset_sync`` for the
reset synchronizers and ``sync_2ff`` for single-bit synchronizers.

Machine state
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - state
     - scope
     - content
   * - r[0..63]
     - per vertex
     - temporaries, vec4 of FP32
   * - v[0..15]
     - per vertex
     - input registers (attributes), read only
   * - o[0..15]
     - per vertex
     - output registers, write only
   * - c[0..255]
     - per program
     - constants, read only, written by state load
   * - a0
     - per vertex
     - signed address register, -512 to 511
   * - aL
     - per batch
     - signed loop address register, 10 bits, wraps
   * - loop counter
     - per batch
     - 8 bits
   * - call stack
     - per batch
     - four return addresses of 9 bits
   * - b[0..15], i[0..3], PROGRAM
     - per program
     - state registers, written by state load (interface.rst)

At the start of each batch, a0 of every vertex, aL, the loop counter and
the aL step are 0 and the call stack is empty, so an ENDLOOP before any
LOOP counts down from 256. Temporaries are not cleared: a program must
write a temporary before reading it. Reading v[n] for n >= A, or r[n] not
written in this batch, gives an unspecified value.

Bundle layout
-------------

We take the split of the bundle from the document "Design of a vertex shader
processor based on very long instruction word" (Microelectronics and
Computer, 2018), section 3.2: flow control and the slot operation codes in
the upper 64 bits, register read and write addresses in the lower 64 bits.
The fields are our own.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - 5:0
     - t0
     - temporary read address 0
   * - 11:6
     - t1
     - temporary read address 1
   * - 17:12
     - t2
     - temporary read address 2
   * - 25:18
     - cbase
     - constant base address
   * - 27:26
     - cmode
     - 0 c[cbase], 1 c[cbase + a0], 2 c[cbase + aL], 3 as 0
   * - 31:28
     - vaddr
     - input register read address
   * - 34:32
     - asrc
     - source of operand A (source codes below)
   * - 37:35
     - bsrc
     - source of operand B
   * - 40:38
     - csrc
     - source of operand C
   * - 46:41
     - vdst
     - vec4 destination register
   * - 47
     - vfile
     - vec4 destination file: 0 temporary, 1 output
   * - 51:48
     - vmask
     - vec4 write mask, bit 48 x to bit 51 w
   * - 57:52
     - sdst
     - scalar destination register
   * - 58
     - sfile
     - scalar destination file: 0 temporary, 1 output
   * - 62:59
     - smask
     - scalar write mask, bit 59 x to bit 62 w
   * - 63
     - reserved
     - 0
   * - 72:64
     - target
     - flow target address
   * - 75:73
     - flow
     - flow operation (table below)
   * - 77:76
     - cond
     - 0 always, 1 if b[k], 2 if not b[k], 3 always. Read by JUMP, CALL
       and RETURN. The other flow operations ignore it.
   * - 81:78
     - k
     - boolean index for cond; bits 79:78 select i[0..3] for LOOP
   * - 85:82
     - vop
     - vec4 operation
   * - 89:86
     - sop
     - scalar operation
   * - 91:90
     - ssel
     - scalar operand: 0 A, 1 B, 2 C, 3 A
   * - 93:92
     - scomp
     - scalar operand component: 0 x, 1 y, 2 z, 3 w
   * - 94
     - arl
     - 1: a0 = ARL of the address operand
   * - 96:95
     - asel
     - address operand: 0 A, 1 B, 2 C, 3 A
   * - 98:97
     - acomp
     - address operand component
   * - 106:99
     - aswz
     - swizzle of A: bits 100:99 pick the source component of x, then y,
       z and w in turn (0 x, 1 y, 2 z, 3 w)
   * - 114:107
     - bswz
     - swizzle of B
   * - 122:115
     - cswz
     - swizzle of C
   * - 123
     - aneg
     - negate A
   * - 124
     - bneg
     - negate B
   * - 125
     - cneg
     - negate C
   * - 127:126
     - reserved
     - 0

Operand sources: 0 r[t0], 1 r[t1], 2 r[t2], 3 the constant read, 4 v[vaddr],
5 (0, 0, 0, 0), 6 (1.0, 1.0, 1.0, 1.0), 7 (0, 0, 0, 0). The swizzle applies
first, then the negate, which inverts bit 31 of each component. An output
destination uses bits 3:0 of vdst or sdst.

A relative constant address is cbase + a0 (or + aL) as a signed sum. A sum
outside 0 to 255 reads (0, 0, 0, 0).

Flow operations
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - code
     - name
     - effect after the bundle
   * - 0
     - NEXT
     - pc + 1
   * - 1
     - JUMP
     - target if cond holds, else pc + 1
   * - 2
     - CALL
     - if cond holds, push pc + 1 and go to target, else pc + 1
   * - 3
     - RETURN
     - if cond holds, pop and go to the popped address, else pc + 1
   * - 4
     - LOOP
     - loop counter = i[k].count, aL = i[k].start, step = i[k].step; if
       the count is 0 go to target (past the loop), else pc + 1
   * - 5
     - ENDLOOP
     - loop counter - 1 and aL + step; if the new counter is not 0 go to
       target (the loop's first bundle), else pc + 1
   * - 6
     - END
     - the batch ends with this bundle
   * - 7
     - reserved
     - as NEXT

The program counter is 9 bits and wraps. The slots of every bundle execute,
END and RETURN included. The hardware loop does not nest: a LOOP inside a
running loop restarts the counter. aL after LOOP or ENDLOOP is used by
relative reads from the next bundle on, as is a0 after ARL.

The call stack has four entries. A CALL with four entries pushed becomes a
plain jump, pushes nothing, keeps the stack and sets STATUS.STACK_OVERFLOW.
A RETURN with the stack empty ends the batch after this bundle, as END
does, and sets STATUS.STACK_UNDERFLOW. A program that never ends stops the
block until a core reset.

Vec4 operations
---------------

The vec4 slot writes its result to the components of vdst that vmask
selects. It computes all four components with the same operation.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - code
     - name
     - result per component
   * - 0
     - NOP
     - no write
   * - 1
     - MOV
     - a, bits copied
   * - 2
     - ADD
     - a + b
   * - 3
     - MUL
     - a x b
   * - 4
     - MAD
     - a x b + c, rounded once
   * - 5
     - MIN
     - the smaller of a and b; -0 is below +0
   * - 6
     - MAX
     - the larger of a and b; +0 is above -0
   * - 7
     - SLT
     - 1.0 if a < b, else 0.0
   * - 8
     - SGE
     - 1.0 if a >= b, else 0.0
   * - 9
     - SEQ
     - 1.0 if a = b, else 0.0 (+0 equals -0)
   * - 10
     - SNE
     - 1.0 if a != b, else 0.0
   * - 11
     - FRC
     - a - floor(a), rounded to nearest even
   * - 12
     - FLR
     - floor(a), exact
   * - 13
     - SEL
     - b if a >= 0.0, else c; a is flushed for the comparison, so a
       negative denormal selects b; bits of the chosen operand copied
   * - 14, 15
     - reserved
     - no write

Arithmetic
----------

Arithmetic is IEEE 754 binary32 with round to nearest even, with these
rules, which the reference model follows bit for bit:

* A float operand is flushed when a slot reads it: a denormal becomes a
  zero of the same sign. MOV, SEL, the scalar MOV and I2F read raw bits.
* A float result whose magnitude after rounding (with an unbounded
  exponent) is below 2^-126 is flushed to a zero of its sign. Overflow
  rounds to infinity.
* Every NaN result is the canonical quiet NaN 0x7FC00000. Input NaNs are
  not propagated. MOV, SEL and the scalar MOV copy a NaN's bits. inf x 0, inf - inf and any NaN input give it. MIN and
  MAX give it when either input is NaN. Comparisons with a NaN are false,
  except SNE, which gives 1.0.
* MUL is computed as a x b + (-0) and ADD as a x 1.0 + b on the fused
  datapath, so the sign of an exact zero follows IEEE: +0, unless both
  addends are -0.
* FRC is a + (-floor(a)) rounded once, so a negative a of magnitude at
  most 2^-25 gives 1.0. FRC of an infinity or NaN is NaN. FLR keeps infinities
  and -0, and gives -1.0 for a negative a above -1.

ARL sets a0 of the vertex to floor(x) of the flushed operand, saturated to
-512 to 511. A NaN gives 0. Its operand is one component (asel, acomp) of
the operands after swizzle and negate, as for the scalar slot.

Scalar operations
-----------------

The scalar slot reads one component (ssel, scomp) of the operands after
swizzle and negate, and writes its one result to every component of sdst
that smask selects.

.. include:: scalar_functions.rst

The eight-cycle loop
--------------------

Operand read and register-file write of one vertex are at most eight cycles
apart, and that loop gets no more stages. Take the edge at which the
macros sample a vertex's read addresses as edge 0. The next bundle samples
them again at edge 8, and a register file that is written and read at one
address on one edge returns the old word, so every write of the bundle is
sampled by edge 7.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - edges
     - stage
     - work
   * - 0 to 1
     - read and collect
     - macro read (218 ps typical, 240 ps with the 10% derate), bank and
       source select, swizzle, negate; operands registered at edge 1
   * - 1 to 5
     - E1 to E4
     - four execute stages in either slot; the z,w half follows one cycle
       behind the x,y half
   * - 5 to 6
     - write
     - x,y half of the vec4 result into the x,y column; the scalar result
       into the z,w column
   * - 6 to 7
     - write
     - z,w half of the vec4 result into the z,w column; the scalar result
       into the x,y column

There is no spare cycle. Read and collect share one cycle, which leaves
about 650 ps after the macro read with the macros' early clock. Each
register-file column receives two write cycles per vertex, and the vec4 and
scalar results share them as the table shows. The register files have a
write mask per bit, so each write touches only the components that its mask
selects. Where both slots write one component of one register, the
decoder removes that component from the vec4 mask, so the scalar result
stands whichever cycle writes last.

The lane receives each bundle's decoded fields in registers at its entry.
Lane 1 runs a fixed number of cycles behind lane 0, since the bundle fields
and the attributes cross the die to it through pipeline registers. Neither
path is in the eight-cycle loop.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 54

   * - memory
     - macro
     - count
     - organization
   * - bundles
     - fakeram_256x128
     - 2
     - 512 x 128 in two banks, bank = address bit 8
   * - constants
     - fakeram_256x128
     - 1 per lane
     - c[0..255], one copy per lane, written by state load
   * - temporaries
     - fakeregfile_128x64
     - 12 per lane
     - 3 read copies x 2 banks x 2 columns
   * - input buffer
     - fakeregfile_128x64
     - 2 per lane
     - 2 columns; word {half, vertex, register}
   * - output buffer
     - fakeregfile_128x64
     - 2 per lane
     - 2 columns; word {half, vertex, register}

With two lanes that is 4 fakeram_256x128 (16.72 x 84.0 um) and 32
fakeregfile_128x64 (8.36 x 33.6 um). The macros' views are typical only,
so figures that rest on them are estimates.

A register file is 128 words of 64 bits with one read port (rclk) and one
write port (wclk) with a write mask per bit. Column 0 holds components x
and y of a register, column 1 holds z and w. A lane's temporaries are 4
vertices x 64 registers. Bank b holds vertices 2b and 2b + 1, at word
{vertex bit 0, register}. Every write goes into all three copies of the
bank, and copy k serves read address tk, so each vertex reads three
temporaries in one cycle. Each lane's collector reads 15 macros: 12
temporaries, the constant copy and the two input-buffer columns.

The input buffer of a lane holds 2 halves x 4 vertices x 16 registers at
word {half, vertex, register}. Attribute input writes one vector a cycle
into both columns, and the collector reads one vector per vertex. The
output buffer has the same organization. The lane writes it with the same
two write cycles as the temporaries, and the export unit reads it one
vector a cycle.

The constant copies and the bundle banks are single-port (fakeram_256x128:
clk, ce_in, we_in, addr_in, wd_in, rd_out, with no write mask), so state
load and batches never overlap. A constant is read once per vertex, at the
vertex's read edge. A bundle is fetched once every eight cycles.

Each macro sits behind a wrapper with our own simulation model, since the
kit's register-file model has other ports. Read data appear after the clock
edge that samples the address. A read and a write of one address at one
edge return the old word. Each clock pin of each macro is gated by its own
clock gate, enabled only in cycles that read or write, because every clock
edge costs 1.345 pJ in the macros' Liberty.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - clock
     - source port
     - period
     - modes
   * - clk
     - clk
     - 0.952 ns
     - func
   * - clk
     - clk
     - 10 ns (scan shift)
     - shift
   * - ring_clk
     - ring_clk
     - 10 ns, asynchronous to clk
     - func, shift

Every clock has 29 ps of setup and 8 ps of hold uncertainty and 5% OCV.
Setup is met at SS (0.63 V, 100 C), hold at every corner.

The resets are rst_n for the core and ring_rst_n for the ring, both active
low. Each passes a ``reset_sync``: two flip-flops with an asynchronous clear
(asserted at once, released through two clk edges) and then two plain
flip-flops, whose output is the domain's synchronous ``reset``. The port
output registers (ready and valid) take ``port_reset`` from the first plain
flip-flop, one edge earlier, so that no port takes a transfer at the edge at
which the logic behind it enters reset. The plain
stages make both edges synchronous, so an asynchronous assertion never
reaches the D logic of the synchronous-reset flip-flops or the memories'
write controls in mid-cycle. Only the first two stages have asynchronous
clears, because ASAP7's scan flip-flops have none. In scan mode
(scan_mode = 1) the asynchronous clear is held off, so the reset comes only
from the plain stages, which are scan flip-flops that the tester loads
through the chains. The raw reset pin thus reaches nothing but the
synchronizers' clear pins.

A core reset drops the batches in flight, empties the buffers, clears the
state and control registers, and keeps the bundle and constant memories.
The memories' write enables are held low while reset is asserted. The ring
keeps running through a core reset. A ring reset leaves the core's work in
flight untouched. The ring node carries the core reset into ring_clk
through a ``sync_2ff`` and refuses frames while it is asserted
(interface.rst gives the exact edges).

The ring node reaches the control registers through a four-phase
handshake: a request level from ring_clk, synchronized into clk by a
``sync_2ff``, and an acknowledge level back, synchronized into ring_clk.
The address and data cross as qualified data, stable from before the
request until the acknowledge, and the read data likewise in the other
direction. The request is masked while the synchronized ring reset is
asserted, and cancelled while the synchronized core reset is asserted.
After either reset the node starts a request only when its request and
the synchronized acknowledge are both low.

Clock gates sit behind the ``clock_gate`` wrapper, on ICGx1_ASAP7_75t_R with
its test enable on scan_en. They gate each macro's clock pins, and each
lane's execute pipeline while the lane is idle (between batches). Scan is
full scan. Flip-flops are swapped to SDFHx1 after the floorplan and stitched
by location in 16 chains on clk and one on ring_clk. SDFHx1 has only QN, so
the chains invert. The reset synchronizers' first stages stay outside the
chains.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - mode
     - constraints
     - case analysis
   * - func
     - constraints/func.sdc
     - scan_en = 0, scan_mode = 0
   * - shift
     - constraints/shift.sdc
     - scan_en = 1, scan_mode = 1
   * - func_eco, shift_eco
     - the revision's own files
     - as above, with the revision's budgets

Floorplan
---------

The outline is an L: a bounding rectangle W x H with W about 2H, less a
north-east notch 0.4W wide and H/2 tall that holds the tiler's buffers.
Nothing of ours lies in the notch: no rows, cells, pins, power or routing
on any layer. The L's area is 0.8 W H.

First estimate of size:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - item
     - area
   * - standard cells (85,000 at about 0.13 um2, scan flip-flops in)
     - about 11,000 um2
   * - 4 x fakeram_256x128 (16.72 x 84.0 um)
     - 5,618 um2
   * - 32 x fakeregfile_128x64 (8.36 x 33.6 um)
     - 8,989 um2
   * - total
     - about 25,600 um2
   * - L at 62% utilization
     - about 41,300 um2

With 0.8 W H = 41,300 um2 and W = 2H, H is about 160 um and W about
320 um, so each leg is about 80 um tall and the notch about 128 x 80 um. The
outline is fixed at RTL freeze from the first placed area. The 256x128
macros are 84 um tall, taller than a leg, so all four stand in the western
60% of the die (x below about 192 um), where the full height is available,
each anchored at the south or the north edge.

Each region is sized from its own contents at about 62%, not from the
average (design-review finding 4). A lane holds 16 register files, its
constant RAM and about 38,000 cells, so it needs about 17,500 um2. The
sequencer, the bundle banks, the I/O units and the ring node need about
6,300 um2. The part of the south leg under the notch (about 10,240 um2) is
too small for a lane on its own.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - region
     - contents
   * - west band, full height (x to about 30 um)
     - state load, attribute input, sequencer and the two bundle banks
       beside the west-edge pins (one bank at the north edge, one at the
       south); the ring node by the ring pins
   * - west leg and the strip of the south leg beneath it (x about 30 to
       192 um in the north half, 30 to 100 um in the south half)
     - lane 0, its constant RAM anchored at the north edge
   * - south leg from about x = 100 um to the east edge
     - lane 1, under the notch and crowded into the south-east corner; its
       constant RAM at its west end, anchored at the south edge west of the
       notch line
   * - south-east corner
     - export unit and export port, beside the exp\_ pins

Each lane is a tight cluster. Its 16 register files and its constant RAM
surround the collector, crossbar and execute logic, with their pin edges
facing that logic. The register files stand in columns, mirrored in pairs
so that each pair faces one logic channel. A channel is sized for the 209
signal pins of each register file on M4 at its west edge and for the hold
buffers at them. Paths that cross the die are all pipelined, because none is
in the eight-cycle loop: attributes to lane 1, state load to both constant
copies and the bundle banks, bundle fields to both lanes, and lane 0's
outputs to the export unit.

Pins on the west and east edges are on M4 or M6, those on the south and
north edges on M5 or M7, in bus order. attr\_ and ld\_ sit on the west edge,
exp\_ on the east edge of the south leg, ring\_ and scan\_ on the south
edge, and clk and rst_n on the south edge near the L's centroid (about
x = 136 um). Signals route on M1 to M7.

A corridor runs from the export port to the west leg's north edge, south
of the notch and up the west leg, with room for repeaters and free tracks
on M6 and M7 for the 132 export nets of revision B.

Spare cells
-----------

From release 1.1 the base carries groups of spare cells, so that a small
functional change (revision C) can be made in metal alone by wiring spares
into the logic. Release 1.0 has none, and any fix there needs new base
masks. The RTL stays frozen. The layout flow creates the spares
(``flow/spares.tcl``) after global placement and before scan stitching,
and the existing detailed placement legalizes them with everything else.

Reach
~~~~~

A metal-only change keeps every cell and the upper masks, so its nets route
on M2 to M5. M6 and M7 carry the clock tree and the only east-west tracks
over the register-file columns, and M8 and M9 the supply mesh. The macros
obstruct M1 to M4 and M5 runs north-south, so no wire on M2 to M5 crosses a
column from east to west, and a route from one channel to the next goes
round the end of the column. A cell at (175, 150) in lane 0's east channel is 36 um
in a straight line from a group behind the neighbouring pair of register
files, but 76 um by route (design-review finding 15). Reach is therefore
the route distance on M2 to M5 with the macros as obstacles. A halo only
keeps cells out, and wires cross it.

Every standard cell must lie within 25 um of route of a spare group. On M2
to M5 a wire loads 0.15 to 0.19 fF/um, so 25 um adds about 4.5 fF, which
costs an INVx1 about 29 ps at SS (6.4 ps/fF). That is small against the
952 ps cycle, and an x1 output drives it well within the slew limit. At the
76 um of the failing case the same wire is about 14 fF and 90 ps, and the
detour takes tracks in two channels. The flow places groups for 20 um and
keeps 5 um for legalization, which moved a group's cells by up to 4.6 um,
and for the width of a group (4.2 um).

Places
~~~~~~

Groups are placed by query from the floorplan, in three passes. Nothing
goes into a macro halo or into revision B's export corridor, the two soft
blockages that the floorplan keeps. The legalizer does not see a soft
blockage, so a group's place keeps half the group's width and 1.5 um from
the corridor.

- Channels. Stacked macros with the same west edge and orientation form a
  column. Each column whose pins face east is paired with the nearest
  column to its east whose pins face west, where they share some height
  and nothing stands between. A gap up to 25 um wide is a channel and gets
  a line of groups down its middle. In a channel of clear width w, a cell
  beside the halo halfway between two groups is w/2 + s/2 away, so the
  spacing s is at most 2 (20 - w/2) and never over 25 um. Lane 0's north
  channels (12.8 um clear) get three groups each, lane 1's (22.6 um) four
  each, and the pocket where the two instruction banks face each other
  one.
- Open logic. A staggered grid covers the rest: lines 20 um apart, points
  40 um apart along a line, every other line shifted by 20 um, so that the
  diamonds of 20 um route distance round the points tile the area. A point
  takes a group if any row in its diamond is still more than 20 um of route
  from a group. A point in a halo or the corridor moves to the nearest free
  row within 10 um.
- Gaps. A row still out of reach gets a group at the nearest free row by
  route. Rows in the corridor band over lane 1's columns are up to 24 um
  from the nearest place left to a group, at the top corners of the
  channels below, which is within the limit.

The floorplan check measures the reach on the placed and the routed layout
by a breadth-first search on 1 um bins over the core and fails above
25 um.

Contents
~~~~~~~~

A group holds x1 cells that the kit has. ASAP7 has no multiplexer, so an
AOI22 with one INV stands in for one.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - cell
     - count
     - connection
   * - SDFHx1
     - 1
     - D on the tie cell, SE on scan_en, CLK on clk, SI and QN in a chain
   * - NAND2x1, NOR2x1
     - 1 each
     - inputs on the tie cell, output open
   * - INVx1
     - 2
     - input on the tie cell, output open
   * - AOI21x1, OAI21x1, AOI22x1
     - 1 each
     - inputs on the tie cell, output open
   * - BUFx2
     - 1
     - input on the tie cell, output open; the smallest buffer the flow may
       use, for slew repair of the change
   * - TIELOx1
     - 1
     - holds the group's 18 inputs low

All are RVT. A spare sits idle for the life of the part, so its leakage
counts, and RVT leaks least of the three flavours. It is also the flavour
of three quarters of the logic, and the implant is a base mask, so a
metal-only change could not swap it later. DONT_USE takes out only the
x1p and xp sizes and DFFHQx4, so every cell of the group is allowed. The
spares add no SLVT cell, and the SLVT share stays under 10%.

A spare flip-flop with every input tied would load its D in shift and stop
its chain (design-review finding 17). Its D alone is tied: SE is on
scan_en, it is stitched into a chain like every other flop, and its CLK is
on the ungated core clock before the tree is built, so that it becomes a
sink of the tree. Revision C then changes neither the chains nor the tree.
The spares carry no dont_touch, because that stops the tree builder. Repair
gives every load of a tie cell a tie cell of its own, which would add a
dozen cells to a group, so each group's tie net, not its cells, is
dont_touch. The repairs at placement and after the clock tree leave the
spares as they are, and the fix stage on the layout of commit a5897f6
changed no instance. Repair on global routes swapped the
threshold of one spare flop, the last flop of a chain, which drives
scan_out[9] across the die. Each spare therefore records the cell that it
was made with, and the route stage swaps any that changed back before fill
and detailed routing. That path keeps 185.9 ps of setup slack in RVT on the
final extraction.

Count and cost
~~~~~~~~~~~~~~

The flow of commit b9bb315 gives:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - groups
     - 76: 26 in channels, 30 on the grid, 20 in gaps
   * - spare cells
     - 760, 1.2% of the 62,084 placed standard cells
   * - spare area
     - 85.3 um2, 0.9% of the 9,133 um2 of standard cells, 0.2 points of
       utilization
   * - largest route distance from a cell to a group
     - 19 um placed, at (160.7, 82.5) below lane 0's columns, and 20 um
       routed, at (242.4, 77.4) in the corridor band
   * - scan chains on clk
     - 601 to 603 flip-flops, against 597 to 599 without spares

Power plan
----------

The grid has the platform's followpin rails on M1 and M2, straps on M5, and
a mesh on M8 and M9 whose M9 straps are the block's supply pins. The block
is fed at its M9 straps, where the GPU's grid lands. Every M5 strap rises to
each M8 strap that it crosses through a stack of V5, V6 and V7 arrays, so
M6 and M7 carry only the stacks' small landing pads and stay free for
signals. The macros' supply pins are horizontal M4 bars, so each macro gets
a macro grid of M5 straps that cross every bar and rise to the M8 mesh in
the same way. The notch gets none of it.

Current budget
~~~~~~~~~~~~~~

Sign-off counts each macro's Liberty power (1.345 pJ on each clock edge of
each clock pin, about 2.8 mW a pin at 1.05 GHz if it toggled every cycle)
and adds the stated 4 mW for each 256x128 and 2.5 mW for each 128x64, all
estimates. Ungated, the macros would then draw about 290 mW (design-review
finding 5). Each macro's clock pins are gated, so a pin sees an edge only
in a cycle that reads or writes it. At the workload, sign-off's power run
on the first routed layout (run ir0 in runs/07_power_grid.rst) gives:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - load
     - power
     - current per rail
     - density
   * - each 256x128 RAM (1,404 um2)
     - 4.1 to 4.9 mW
     - up to 7 mA
     - 5 uA/um2
   * - each 128x64 register file (281 um2)
     - 3.3 to 4.8 mW
     - up to 6.9 mA
     - 24 uA/um2
   * - standard cells (about 24,000 um2 of rows)
     - 37.9 mW
     - 54 mA
     - 2.3 uA/um2 on average
   * - block
     - 178.4 mW
     - 255 mA
     -

The register files dominate. Each column of two files draws up to 14 mA
from 8.4 um by 67 um, ten times the logic's density.

Drop per part of the path
~~~~~~~~~~~~~~~~~~~~~~~~~

The limit is 3% of 0.7 V, 21 mV on each rail. We size the grid for about
half of that, so that the GPU's grid keeps the rest. Sheet resistance is
about 0.46 ohm per square on M5 and 0.35 on M8 and M9, and a cut costs
11.8 ohm on V5, 8.2 on V6 and V7 and 6.3 on V8. M9 is the source, so the
path starts on M8.

.. list-table::
   :header-rows: 1
   :widths: 22 42 18 18

   * - part
     - choice
     - resistance
     - drop
   * - M8 to the nearest M9 strap
     - 1.6 um straps at 5.4 um a rail pair, M9 at 10.8 um, so no more than
       5.4 um of M8 (3.4 squares)
     - 1.2 ohm at most
     - 0.5 mV
   * - V8
     - 14 by 14 cuts at each crossing
     - under 0.1 ohm
     - 0.1 mV
   * - stack from M5 to M8
     - two rows of cuts, 6 on a 0.216 um strap and 8 on a 0.312 um strap
       at each level
     - 4.7 and 3.5 ohm
     - 1.3 mV over a register file, with 24 stacks a rail sharing its 6.9 mA
   * - M5 over a macro
     - 0.216 um straps at 2.16 um a pair, 4 a rail on a register file, each
       no more than 2.7 um from a stack
     - 2.1 ohm/um
     - 0.8 mV
   * - M5 over logic
     - 0.312 um straps at 5.4 um a pair
     - 1.5 ohm/um
     - 0.2 mV
   * - rails to M5
     - M1 and M2 followpins, 2.7 um at most to a strap, also at a row end
       against a macro's halo, one cut a level from M2 to M5
     - 46 ohm a stack, 28 ohm/um of rail
     - 0.3 mV

The stacks keep two rows of cuts, so that their M6 pads are 132 nm tall and
take two of the 25 east-west tracks under an M8 strap. With eight rows the
pads took ten, and global routing over lane 1's columns, where M6 is the
only east-west layer above the register files, overflowed by 1,021 tracks
against 218 with two rows (run 07). Doubling the M5 straps in the logic to
a 5.4 um pitch cut the flow's own analysis, at its default activity, from
2.0% to 0.8%. Sign-off then measured 0.81% on VDD and 1.03% on VSS (run
grid1).

The first grid (straps on M5 and M6 at 10.8 um, M8 at 21.6 um, and macro
straps that reached the mesh only through the core's M6) dropped 21.5% on
VDD at sign-off, worst over lane 0's register files, with every supply pin
joined. The floorplan check in CI traces both nets from their M9 pins and
fails on any supply shape or macro or cell supply pin without a path.

Rails at the macro halos
~~~~~~~~~~~~~~~~~~~~~~~~

A row that ends against a macro's halo is fed from one side only, by the
last core strap before the halo, and the register files' pin edges gather
the macro clock buffers and the repeaters at their pins at just these row
ends. The M1 and M2 rails together have about 28 ohm/um, so a row end
4.6 um past the last strap puts 130 ohm of rail in series with the stack,
against 38 ohm in the middle of a span, where two 2.7 um runs feed a point
in parallel. On the release grid such a row end, at the macro clock buffer
clk_macro_4 in lane 1's second channel, was the worst node of both rails,
with 15.0 mV on VSS (run ir_base).

Where a rail that ends against a west or east halo edge lies more than
half the pitch (2.7 um) from a core strap of its net, a 0.312 um strap of
that net therefore runs along the edge over the last sites of those rows,
with copies of the core straps' via stacks to each rail and each M8 strap
of its net. Above and below a macro the macro grid's halo is 0.54 um, half
the row halo, so that the core straps also cross the outer rail of the last
row there. Thirteen such straps, seven of them along register-file pin
edges, bring every rail end within 2.3 um of a strap (5.6 um before), and
sign-off measured 0.77% on VDD and 0.73% on VSS, against 1.32% and 2.15% on
the release grid (run ir_grid, in the run record on the VSS drop beside the
register-file halos).

.. figure:: ../runs/drop_vss_after.png
   :width: 560
   :alt: static VSS drop with the halo edge straps

   Static drop on VSS at the workload with the halo edge straps, the worst
   node in each 2 um tile (run ir_grid).

Clock tree
----------

One tree for clk is rooted near the L's centroid (about x = 136 um,
y = 70 um) and fed from the clk pin on the south edge. The macros' clock
gates hang on a branch of their own that arrives early, to spare hold
buffers at some 5,000 macro inputs that each need 50 ps of hold. That hold
figure comes from a typical-only view and does not shrink at FF, while a
buffer's delay roughly halves, so the offset is sized at FF: about 35 ps
there, about 70 ps at SS (design-review finding 8). The write and address
paths into the macros are budgeted at SS for that early capture, their read
paths gain the same time, and the channels keep room for the hold buffers
that remain. ring_clk gets a small tree of its own in the south-west. The
port registers are balanced within sign-off's skew bound.

RTL freeze
----------

The RTL is frozen at commit 09f93cf. From then on an RTL change needs a
reason from a report, a review or a failing test. The outline below comes
from the first placement of the frozen RTL at 62% utilization over the L
and joins the specification's limits.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - placed standard-cell area (9,700 scan flip-flops in)
     - 9,131.6 um2, plus 206.0 um2 of taps
   * - macros
     - 14,606.6 um2
   * - bounding box W x H
     - 315.36 x 157.68 um (49,726 um2)
   * - notch, north-east
     - 126.14 x 78.84 um, from x = 189.22 um and y = 78.84 um
   * - area of the L, 0.8 W H
     - 39,781 um2
   * - core of the L (rows inside the die's margins)
     - 38,764 um2, at 61.8% utilization after placement

W and H follow from (standard cells + taps + macros) / 0.62 over the L's
core, with W = 2H and the notch 0.4W by H/2, rounded to four rows.

Revision B
----------

After RTL freeze the GPU top moves the primitive assembler. Revision B
moves the export pins, in order, to the north edge of the west leg,
tightens export to 55% and attribute input to 50% of the period, and leaves
the RTL unchanged. It is a script on the routed base that may add buffers
and resize, swap or move data-path cells and flip-flops, up to 2% of
instances, with the clock tree, macros and other pins frozen.

The base design carries what the revision needs. Its ports are registered
at the edge, and the export registers sit in ``export_port``. The farthest
new pin is about 430 um from the export registers. A 55% budget leaves
399 ps after uncertainty. Clock-to-output (about 95 ps at SS with OCV), up
to 30 ps of offset from the mean clock arrival, and about 230 ps of wire
with strong repeaters (BUFx12f class, about every 150 um, some 400
instances in all) leave about 45 ps (design-review finding 9). exp_ready
crosses the same distance into about 260 register enables, about 813 ps of
the 952 ps period with 55% outside. A flip-flop that moves far from its
frozen leaf buffer breaks the clock slew limit, so flip-flops move only
within their leaf cluster.

Revision C
----------

Revision C adds HALT to CONTROL (``doc/interface.rst``) in metal alone, on
the base's spare cells. Its RTL, testbench and model changes are patches in
``eco/revision_c/`` that ``make metal-src`` applies to a copy in
``build/ginan_vs_metal/src``. The copy's synthesis is the reference of the
equivalence check and is not laid out.

The change is counted against the base netlist's own nets. CONTROL's write
enable and the 0x01 decode survive synthesis as nets: the write enable
drives RUN's next-state gate, and the decode drives the write enable's
gate. HALT then needs one flip-flop and eight gates:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - gate
     - cell
     - function
   * - halt_select
     - AOI22
     - with halt_next, HALT's next state: written bit 1 on a CONTROL
       write, else HALT, low in reset
   * - halt_next
     - NOR2
     - the reset term
   * - halt_flop
     - SDFH
     - HALT, a spare flop on its chain and clock
   * - halt_invert
     - INV
     - HALT from the flop's QN
   * - stack_event
     - NAND2
     - overflow or underflow from the status pipe's QN outputs
   * - run_hold
     - AOI21
     - RUN and not (HALT and a stack event), into RUN's next-state gate in
       place of RUN
   * - read_select
     - NAND2
     - the 0x01 decode of a performed access
   * - read_halt, read_value
     - OAI21, INV
     - bit 1 of the read value with HALT at 0x01, into the read data
       register's next-state gate in place of the old value

That is two NAND2, two INV, one each of NOR2, AOI21, OAI21 and AOI22, and
the flop, so two groups serve it. Two pins of base cells move to new nets.

The metal-only stage runs on the base's routed database. ``flow/metal.tcl``
finds the nets above from the CONTROL registers (and fails if the base's
logic around them is not the one the change was mapped on), takes the
nearest free spares of each type, rewires them and the two base pins, and
takes up the wiring of every net that gains or loses a pin. It refuses a
net whose base wiring reaches above M5, so that the masks from V5 up stay
as they are. The router moves neighbouring wires and clock trunks on a
routed database (design-review finding 14), so ``flow/metal_route.tcl``
routes the changed nets on M2 to M5 in a scratch session from the DEF, in
which every other net is special with its wires as fixed shapes, and
``scripts/splice_def.py`` puts their wiring into the edited DEF.
``flow/metal_final.tcl`` reads the result and extracts it. Every cell, fill
and tie cell stays in place, so timing can only be mended with spare
buffers, and the stage reports the timing of every path through the
changed nets.

The spare flop that holds HALT takes the name of the RTL's register,
because the equivalence checker pairs the new register by name. Its cell,
place and clock net stay as they are. ``signoff/ginan_vs_metal.toml``
holds a [frozen] table on the base's DEF that keeps base_layers,
clock_tree, outline and pins and the masks V5 to M9, with that one name
listed as its exception.

Revision D
~~~~~~~~~~

Revision D is revision C's change made on revision B's released routed
layout, so that a top with the primitive assembler north of the west leg
gets HALT at 952 ps. Its RTL, bench and model are revision C's patched
copy, and its pins, constraints, budgets and layout are revision B's. The
base, revisions B and C and both grades stay as released.

The metal stages are one set of make rules whose arguments are the start
layout (database, DEF and extraction) and the constraints. Revision C
passes the base's final layout and ``constraints/func.sdc``, as before;
``make eco-metal`` passes revision B's eco database and
``constraints/func_eco.sdc`` into build/ginan_vs_eco_metal. The
constraints reach the router only in each recipe's environment. An
SDC_FILE set for a target would reach its prerequisites as well, whose
stage stamps hash it, and would lay the base out again with revision B's
budgets (design-review finding 29).

Revision B's ECO and fix stage could have resized or buffered a cell near
the ring node, and the cone mapping would then read a different net. The
stage therefore writes every cell that it taps, with its cell type and the
net on each pin concerned, and ``scripts/check_taps.py`` holds them to the
base's DEF, where the change was mapped. A difference stops the stage with
the cell's name. Spare reach is read on revision B's eco.def before the
change (``make check-eco``), with the export pins held to revision B's
rule: M7 on the north edge of the west leg, in bus order.

``signoff/ginan_vs_eco_metal.toml`` names revision C's copied design
description and synthesis, revision B's modes func_eco and shift_eco with
its port budgets, and a [frozen] table on revision B's eco.def with the
same keep list, layers and exception as revision C's.

Faster grade
------------

Release 1.2 adds one speed grade, ``ginan_vs_fast``: the core clock at
1.2 GHz (833 ps) at SS, 0.63 V, 100 C with the base's derates, hold at
every corner, revision C's function, and the base's outline, pins, macro
places and spare cells, so that its abstract drops into the base's slot.
Every other limit is the base's: uncertainty 29 ps setup and 8 ps hold,
port budgets as the same shares of the period (attribute input and state
load 40%, 333 ps; export 45%, 375 ps), ring clock and scan shift at
100 MHz, SLVT at most 25% of cells, drop at most 3% per rail, signals on M1
to M7. The limits are in signoff/ginan_vs_fast.limits.toml.

Build
~~~~~

The base, revision B and revision C stay as released, so the grade builds
apart from them (design-review finding 18):

* ``make fast-src`` copies the RTL, bench, model and cases to
  ``build/ginan_vs_fast/src``, applies revision C's three patches and the
  grade's bench patch (``fast/tb.patch``), lays the grade's own modules
  from ``fast/rtl/`` over the copy and writes the
  grade's design description, whose workload run takes ``+period_ns=0.833``
  so that the power window counts 833 ps cycles. fast/rtl/ is empty: the
  grade closed without an RTL change, so its RTL is revision C's.
* ``make fast-place``, ``fast-final`` and the like run the flow with
  ``GRADE=fast`` (``fast/grade.mk``): its own build folder, the functional
  constraints ``constraints/func_fast.sdc``, which set the period variable
  of func.sdc to 833 ps (952 ps is its default), and the flow settings
  ``fast/flow.tcl``, which every stage reads. The base's build names no
  settings file, and each setting defaults to the base's value.

Closing 83 ps
~~~~~~~~~~~~~

The base closes with +36.2 ps at 952 ps, so at 833 ps its worst logic was
expected about 83 ps short. The first run took revision C's RTL and the
released flow to placement at 833 ps and reported every stage's slack
(``make stage-slack``; runs/13_fast_grade.rst). Synthesis and repair at the
shorter period already used the slower paths' share of SLVT: no stage was
below zero at placement, the worst being lane 0's scalar E2 at +14.3 ps,
with 17.2% SLVT. The levers of the plan were chosen from the routed
layouts that followed, each at the cause the paths showed:

* RTL: none. No slot stage was short of time once synthesis mapped for
  833 ps, so neither an anticipator in E2 nor a move of scalar work was
  needed, and the eight-cycle loop is unchanged.
* Clock: the one stage short of time on the first routed layout was lane
  1's read and collect, a register-file read followed by the collector's OR
  tree across lane 1's columns, while the macros' own inputs kept some
  100 ps. The macros' early branch therefore leads the registers by 55 ps
  at FF in the grade (35 ps in the base), which moves time at SS from the
  macro inputs to their reads. Hold into the macros gains the same.
* Threshold and sizing: left to synthesis and repair within the 25% SLVT
  bound, which the cell figures check.
* Export port: the output registers are x4 scan flops for revision B
  (below), set after global placement, and no setup repair of the grade
  sizes a cell down, so that they stay so.

The grade's pins stand where the base's do. The pin placer would place
them anew for the grade's netlist (it moved 429 of 463 on the first
layouts), so the grade's floorplan takes them from ``fast/pins.txt``, which
``scripts/pin_places.py`` wrote from the base's floorplan, and ``make
abstract-compare`` holds the grade's abstract to the base's: outline,
pins, layers, shapes and obstructions.

Revision B of the grade
~~~~~~~~~~~~~~~~~~~~~~~

With 55% of the period outside, exp_ready keeps 346 ps inside the block at
833 ps. Revision B's ECO ran as a trial on the grade's first routed layout
(``make GRADE=fast eco``, constraints/func_eco_fast.sdc) and on the
grade's later layouts; runs/13_fast_grade.rst has the three. On the first, the
export outputs missed by 54 ps after the fix stage, each output register an
x1 flop at 150 ps of clock-to-output, and exp_ready's path into the enables
carried the base layout's hold buffers: the export registers' clock is
about 50 ps early at SS and about 50 ps late at FF against the reference
register of the port budgets, so at FF exp_ready needs hold delay, which
costs about three times as much at SS. The grade's output registers are
therefore x4, which took the outputs from -54 ps to passing; exp_ready into
the enables stayed at -13.6 ps on the final layout with the ECO of release
1.2 (-24.8 ps on sign-off's extraction).

Release 1.3 signs revision B of the grade off, by levers inside the ECO on
the grade's released layout, which stays as it is. On that layout the
export registers clock within 5 ps of the core's mean at SS and FF, so the
budget of exp_ready is set by the derates, not by skew:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item
     - ps
   * - period less the 55% outside
     - 375
   * - setup uncertainty
     - -29
   * - capture clock, early derate, against the late mean of the budget
     - -60
   * - setup time of an SLVT scan flop (RVT 30)
     - -21
   * - left for the path
     - 265

The path takes the port buffer and two repeaters over the 270 um route
from the pin to the export port (some 120 to 150 ps at SS), the load
enable's gate, one buffer or inverter and the register's multiplexer. The
enable fans out to 383 pins of 133 registers, which one gate and a tree of
15 buffers drove in 83 ps, so the gate is cloned into eight, each beside a
cluster of some 48 pins at the end of the route. The route's repeaters are
SLVT and kept out of repair, the base layout's hold buffers on exp_ready
come out (it holds by some 65 ps from the new pin), and the export
registers take SLVT in place, which also gives the outputs 35 ps of
clock-to-output. The levers run only with the grade's ECO settings
(fast/eco.tcl); runs/14_fast_revision_b.rst has each trial.

The grade's bench runs every run at 833 ps, as sign-off gives the design
description's period to each. Revision C's halt sweep locks the ring clock
to ten clk cycles, but the bench's clocks step in half periods rounded to
whole ps, which drift apart at 833 ps; ``fast/tb.patch`` measures clk's
period in the run and locks the ring to it.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - configuration
     - modes
     - contents
   * - signoff/ginan_vs.toml
     - func, shift
     - the base revision
   * - signoff/ginan_vs_eco.toml
     - func_eco, shift_eco
     - revision B on the routed base, with a [frozen] table and its own
       budgets
   * - signoff/ginan_vs_metal.toml
     - func, shift
     - revision C in metal on the base's spares, with a [frozen] table
   * - signoff/ginan_vs_eco_metal.toml
     - func_eco, shift_eco
     - revision D, revision C's change in metal on revision B's spares,
       with revision B's budgets and a [frozen] table on revision B
   * - signoff/ginan_vs_fast.toml
     - func, shift
     - the faster grade at 833 ps, with its own limits
   * - signoff/ginan_vs_fast_eco.toml
     - func_eco, shift_eco
     - revision B on the grade's routed layout at 833 ps, with the grade's
       limits, revision B's budgets and a [frozen] table on the grade

The first four include the specification's limits,
signoff/ginan_vs.limits.toml, and the grade and its revision B the grade's,
signoff/ginan_vs_fast.limits.toml. The
workload run of the testbench prints ``FIGURE vertex_cycles_per_bundle X``,
the steady-state cycles per vertex divided by the program's bundle count N,
which must be at most 1.0. Our own scripts measure utilization over the L,
the SLVT share (at most 25% of cells), a scan shift simulation through
every chain, a four-state simulation in which no control output is unknown
after reset, the floorplan and scan targets, and the revision's ECO report.
