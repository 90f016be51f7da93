Ginan-VS interface
==================

This note specifies what is seen at the ports and registers of ``ginan_vs``:
the ports, the three valid/ready interfaces, the register ring and its
registers, and the outcome wherever two requests meet on one address or
resource. Figures are in cycles of the named clock. Edges are rising edges.

Vectors are 128 bits wide on every port and in every memory, with
component x in bits 31:0, y in 63:32, z in 95:64 and w in 127:96.

Ports
-----

Every port is registered at the block edge: an input goes straight into a
flip-flop and an output comes straight from one. The one exception is
``exp_ready``, which drives the enables of the export port's output and
skid registers directly.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - port
     - dir
     - width
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - core clock, 0.952 ns (0.833 ns in the faster grade)
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - attr_valid
     - in
     - 1
     - clk
     - attribute beat offered
   * - attr_ready
     - out
     - 1
     - clk
     - attribute beat can be taken
   * - attr_data
     - in
     - 128
     - clk
     - one attribute vector
   * - attr_last
     - in
     - 1
     - clk
     - last beat of a batch
   * - ld_valid
     - in
     - 1
     - clk
     - state-load beat offered
   * - ld_ready
     - out
     - 1
     - clk
     - state-load beat can be taken
   * - ld_addr
     - in
     - 10
     - clk
     - state-load word address
   * - ld_data
     - in
     - 128
     - clk
     - state-load word
   * - ld_last
     - in
     - 1
     - clk
     - last beat of a state load
   * - exp_valid
     - out
     - 1
     - clk
     - export beat offered
   * - exp_ready
     - in
     - 1
     - clk
     - primitive assembler takes the beat (not registered)
   * - exp_data
     - out
     - 128
     - clk
     - one output vector
   * - exp_last
     - out
     - 1
     - clk
     - last vector of a vertex
   * - ring_clk
     - in
     - 1
     -
     - register ring clock, 10 ns, asynchronous to clk
   * - ring_rst_n
     - in
     - 1
     - async
     - ring reset, active low
   * - ring_in
     - in
     - 8
     - ring_clk
     - frame byte from the previous node
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - ring_in holds a frame byte
   * - ring_in_start
     - in
     - 1
     - ring_clk
     - ring_in holds the first byte of a frame
   * - ring_out
     - out
     - 8
     - ring_clk
     - frame byte to the next node
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - ring_out holds a frame byte
   * - ring_out_start
     - out
     - 1
     - ring_clk
     - ring_out holds the first byte of a frame
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - scan_mode
     - in
     - 1
     -
     - scan test mode, 0 in functional mode
   * - scan_in
     - in
     - 17
     - clk, ring_clk
     - chain inputs: bits 15:0 on clk, bit 16 on ring_clk
   * - scan_out
     - out
     - 17
     - clk, ring_clk
     - chain outputs, as scan_in

The scan chains are stitched after placement. Until then the RTL drives
``scan_out`` low. ``scan_mode`` holds off the reset synchronizers'
asynchronous clears, so that in test the reset comes from the scan chains.

Valid/ready rules
-----------------

A transfer happens at each clk edge at which both valid and ready are high.

* On ``attr_`` and ``ld_`` the block is the receiver. The sender may raise
  valid at any time and must then hold valid and the data until the
  transfer. The block may lower ready without a transfer.
* On ``exp_`` the block is the sender. Once ``exp_valid`` is high it stays
  high, with ``exp_data`` and ``exp_last`` unchanged, until the transfer.
  ``exp_ready`` may change in any cycle.
* The block's ready outputs are registered, so a skid buffer of two entries
  behind each receiving port takes the beats that arrive while ready falls.
  No beat is ever dropped or repeated.

Attribute input
---------------

A batch is up to 4 x LANES vertices (eight with two lanes). Its beats come
vertex by vertex, A beats per vertex, where A is the attribute count of the
PROGRAM register (1 to 16). Beat a of vertex i is written to input register
v[a] of that vertex. ``attr_last`` marks the last beat of a batch.

* A batch ends at the beat with ``attr_last`` or at the last beat of its
  eighth vertex, whichever comes first. The next beat starts a new batch.
* A vertex counts as loaded once its first beat is taken. If ``attr_last``
  comes before a vertex's A-th beat, its remaining input registers hold
  stale values.
* Vertex i of a batch runs in lane i / 4 as its vertex i mod 4. Vertices
  that the batch does not hold run with stale inputs and are not exported.
* Each lane's input buffer has two halves. Batches fill them in turn.
  While the half that the next batch needs is still in use by an earlier
  batch, the block takes at most two beats of that batch, which wait in the
  skid buffer, and ``attr_ready`` then stays low until the half is free.

Export
------

Outputs leave in vertex order, E vectors per vertex, where E is the export
count of the PROGRAM register (1 to 16): o[0] to o[E-1] of vertex 0, then
vertex 1, and so on for every vertex that the batch holds. ``exp_last`` is
high on o[E-1] of each vertex. Batches leave in the order in which their
first beats were taken. Output registers that the program did not write in
this batch hold stale values.

Export pin order
~~~~~~~~~~~~~~~~

The base places the export pins on the east edge of the south leg, from
south to north as exp_valid, exp_ready, exp_last, then exp_data[0] to
exp_data[127]. Revision B places the same pins on the north edge of the west
leg in the same sequence counted from the notch westward, so exp_ready and
exp_data[0] lie nearest the notch and exp_data[127] westmost. That puts
exp_ready beside the corridor from the export port, and it meets setup by
40.3 ps in revision B, the least slack of the revision's ports (run 12,
runs/12_release_1_1.rst). The reverse
order on that edge put exp_ready some 400 um of route from the export
registers and missed setup by 50.7 ps in the trial of
runs/06_revision_b_trial.rst, so the GPU top must take the order above or a
new base with the export port moved toward the corridor.

State load
----------

A state load is a sequence of beats that ends with the beat that has
``ld_last`` high. Each beat writes one 128-bit word at ``ld_addr``:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - ld_addr
     - target
     - content
   * - 0x000 to 0x1FF
     - bundle memory
     - bundle n at address n
   * - 0x200 to 0x2FF
     - constants
     - c[n] at address 0x200 + n, written into every lane's copy
   * - 0x300
     - PROGRAM
     - bits 8:0 start address, 19:16 A - 1, 27:24 E - 1
   * - 0x301
     - BOOLEANS
     - bits 15:0 are b[0] to b[15]
   * - 0x302 to 0x305
     - INTEGER i[0] to i[3]
     - bits 7:0 loop count (0 to 255), 15:8 initial aL (signed), 23:16 aL step (signed)
   * - other
     - none
     - the beat is taken and ignored

Unused bits of the state registers are ignored and read as zero. A core
reset clears PROGRAM, BOOLEANS and INTEGER to zero, so A = E = 1, and keeps
the bundle and constant memories.

Order of state load and attributes
----------------------------------

The constant and bundle memories are single-port, so a load never overlaps
a batch. The two ports are served in the order in which the block first
takes a beat of each.

* When the registered ``ld_valid`` is seen high, the block finishes taking
  the batch whose beats have started and starts no further batch. While a
  load waits, attribute beats are taken one at a time: ``attr_ready`` is
  high for one cycle, and after a beat is taken it stays low until that
  beat's ``attr_last`` has been examined. No beat can then follow the last
  beat of the open batch, so the load is never starved, and while RUN is 1
  it never hangs on an accepted batch that cannot complete. An attribute
  beat taken at the edge that samples ``ld_valid`` high, or at the next
  edge, can still open a batch, which goes before the load.
* ``ld_ready`` rises once every batch taken before the load has been
  exported and the block is idle. The load's beats are then taken at one
  per cycle, and ``attr_ready`` stays low.
* A taken batch starts only while RUN is 1. With RUN at 0 and a batch
  taken, the load waits until RUN is written 1 again, or until a core reset
  drops the batch.
* ``attr_ready`` rises again after the ``ld_last`` beat has been written
  into every memory. A batch taken after that runs with the new state.
* ``ld_valid`` and ``attr_valid`` rising in one cycle, with no batch open:
  the load goes first, because the attribute beat in the same edge is only
  taken if ``attr_ready`` was already high; if it was, that beat opens a
  batch, which completes and is exported before the load.
* Beats of a second load that arrive in the skid window after ``ld_last``
  belong to the next load, which waits like any other.
* After a core reset no batch is taken until the first load has ended. A
  load of the state registers alone is enough, since the memories are kept.

Program execution
-----------------

A batch starts, and its first bundle issues at the PROGRAM start address,
when all of these hold:

* its input half is complete (the batch has ended at the attribute port),
* the output half that it will use has been exported completely,
* no state load is in progress (batches taken before a waiting load still
  run, since the load waits for their export),
* the RUN bit of CONTROL is 1,
* the previous batch's last bundle has issued.

The decision is taken three cycles before the issue slot that follows the
previous batch's last bundle. With all of them met then, the new batch's
first bundle issues in that slot, eight cycles after the last bundle, so
the lanes never idle between batches. Back-pressure never overwrites
outputs that have not left, because the output half must be exported
first. An input half is freed after both lanes have made their last
attribute read of the batch, and an output half after its last vector has
been exported.

An N-bundle program takes 8N cycles per batch. The block sustains one batch
every 8N cycles, one vertex per N cycles, when

    8 max(A, E) + 24 <= 8N

with ``attr_valid`` and ``exp_ready`` held high. The 24 cycles are the
handover overhead (pipeline into lane 1, freeing of halves and the export
read pipeline). The testbench's workload program meets this with N = 8 and
A = E = 4.

Below the condition the overhead is not hidden, and the block does not
sustain one vertex per N cycles. For the straight programs that ``make
throughput`` runs (the last attribute read in the last bundle), the
measured mean interval is the largest of 8N, 4 (N + E) + 11.5 and
4 (N + A) + 5 cycles per batch. Two batches share each buffer's halves, so
an output half holds a batch through its run, the pipeline tail and its 8E
export beats in two intervals. N = A = E = 1 takes 19.5 cycles per batch,
2.44 cycles per vertex.

Both slots writing one component
--------------------------------

A bundle has a vec4 destination and a scalar destination, each with a write
mask. Where both slots write (neither operation is a NOP or reserved code),
both name the same register file and register, and both masks hold a
component, the scalar result is written to that component and the vec4
result is not. The vec4 slot's other components are written as usual. For
the output file the register is bits 3:0 of the destination field, so
destinations 0x15 and 0x05 both name o[5].

Register ring
-------------

Nodes are chained: ``ring_out`` of one node feeds ``ring_in`` of the next,
and the host closes the ring. A frame is three bytes on consecutive valid
cycles, with ``ring_in_start`` high on the first.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - byte
     - bits
     - field
   * - 0
     - 3:0
     - hop count: the number of nodes to pass before the target
   * - 0
     - 4
     - 1 write, 0 read
   * - 0
     - 5
     - taken: set by the target node when it has performed the access
   * - 0
     - 6
     - refused: set by the target node when it could not perform it
   * - 0
     - 7
     - reserved, forwarded unchanged
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - write data; on a read, replaced by the register's value

Every node forwards every byte with a latency of exactly 8 ring_clk cycles:
a byte sampled from ``ring_in`` at edge t is driven on ``ring_out`` after
edge t + 8, with its valid and start flags. A node whose frame byte 0 has
taken = 0, refused = 0 and hop count 0 is the target: it performs the
access and forwards the frame with hop count 15 and either taken or refused
set. Any other node forwards byte 0 with the hop count decreased by one
(modulo 16) when taken and refused are both 0, and unchanged otherwise.
Addressing by position needs no strap pin, so the two instances in the GPU
share one GDS: the host sends hop count 0 to reach the first node after it
and 1 to reach the second.

The target node performs the access through a handshake into the core and
marks the frame taken only when the core has acknowledged it. It marks the
frame refused, with no effect on any register, when:

* the core is in reset (the node watches the core reset synchronized into
  ring_clk), or
* its previous access has not finished its handshake (a frame to the same
  node that starts fewer than 8 ring_clk cycles after the start of the
  previous frame to this node, taken or refused, may be refused), or
* the acknowledge has not arrived in time for the forwarded byte 0.

A frame to this node whose start byte is sampled from eight ring_clk cycles
before the core enters reset until the first ring_clk edge after it leaves
reset may be refused. One sampled in the core reset more than two ring_clk
edges before that edge is refused, and one sampled at that edge or later is
taken.

The ring needs clk to run at least four times as fast as ring_clk. Then
every access that is not refused for the first two reasons is taken. With a
slower clk an access can miss that deadline after the core has performed
it, so a frame may come back refused although its write took effect.

A read returns the register's value in byte 2 when taken. When refused,
byte 2 is forwarded unchanged. A core reset that begins during a write may
leave the write performed and the frame refused. The register is then
cleared by that reset anyway, so a refused frame has no lasting effect.

Registers
---------

The registers live in the core on clk and are reset by rst_n alone.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 56

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ID
     - RO
     - 0x47
     - block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x01
     - bit 0 RUN: when 0 no new batch starts; bits 7:1 read 0
   * - 0x02
     - STATUS
     - RO, W1C
     - 0x00
     - bit 0 BUSY, bit 1 LOADING, bit 4 STACK_OVERFLOW, bit 5 STACK_UNDERFLOW; other bits read 0
   * - 0x03
     - BATCHES
     - RO
     - 0x00
     - number of batches exported completely, modulo 256
   * - 0x04
     - SCRATCH
     - RW
     - 0x00
     - no function
   * - other
     - none
     - RO
     -
     - reads 0, writes are taken and ignored

BUSY is 1 while a batch is running or has outputs left to export. LOADING
is 1 from the first taken state-load beat until ``ld_last`` has been
written. STACK_OVERFLOW and STACK_UNDERFLOW are sticky. Writing 1 to
either bit clears it, writing 0 leaves it. A flag set in the same cycle as
its clearing write stays set.

A register read returns the value at the clk edge at which the core
performs the access. STATUS and BATCHES follow the port transfers that
change them within four clk cycles. A write to CONTROL.RUN takes effect at
the next batch start decision. A batch that has started runs to its end
whatever RUN becomes.

Resets
------

Each reset is asserted asynchronously into a two-flop synchronizer and then
passes two plain flip-flops in its own domain, so both of its edges reach
the logic synchronously. The port output registers take the reset from the
first plain flip-flop, one edge ahead of the rest.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - event
     - effect
   * - rst_n falls
     - ``attr_ready``, ``ld_ready`` and ``exp_valid`` are low after the
       second clk edge after the fall, and the rest of the core is in reset
       from the third, so no port takes a transfer at an edge at which the
       logic behind it is in reset. Batches in flight and the buffers' contents are dropped. Bundle
       and constant memories keep their contents. State and control
       registers are cleared. The ring keeps running; frames to this node are
       refused.
   * - rst_n rises
     - the core leaves reset at the fourth clk edge after the rise.
       ``ld_ready`` is high from the fifth edge, so the first state-load
       beat can be taken at the sixth. ``attr_ready`` stays low until the
       first load has ended.
   * - ring_rst_n falls
     - ``ring_out_valid`` and ``ring_out_start`` are low after the second
       ring_clk edge after the fall, and the rest of the node is in reset
       from the third. Bytes passing through are dropped. Requests into the core
       are masked, so the core's work in flight is untouched.
   * - ring_rst_n rises
     - the node takes frames whose start byte is sampled at the fifth
       ring_clk edge after the rise or later. Earlier frames are dropped.

Each reset must be held low for at least two cycles of its running clock.

The core needs neither ring_clk nor ring_rst_n. With the ring stopped,
CONTROL keeps its reset value and no register access is performed.

Revision C
----------

Revision C is a metal-only change on the release 1.1 base. It adds bit 1
HALT to CONTROL, so that a call-stack fault stops the block after the batch
that faulted. Every other port, register and rule above holds unchanged.

CONTROL (0x01) reads {6'b0, HALT, RUN}:

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 14 58

   * - bit
     - name
     - access
     - core reset
     - function
   * - 0
     - RUN
     - RW
     - 1
     - when 0 no new batch starts; cleared by a stack fault while HALT is 1
   * - 1
     - HALT
     - RW
     - 0
     - when 1 a stack overflow or underflow clears RUN
   * - 7:2
     -
     - RO
     - 0
     - read 0, writes ignored

Stop on a stack fault
~~~~~~~~~~~~~~~~~~~~~

A stack fault is a CALL taken with four entries on the call stack
(overflow) or a RETURN taken on an empty stack (underflow). While HALT is 1,
RUN is cleared in every cycle in which such a fault reaches CONTROL. No
batch starts after the one that faulted until RUN is written 1 again.

* The batch that faulted runs to its end, as every started batch does. An
  overflow does not end it, so it goes on to its END. A RETURN on an empty
  stack ends the batch at that bundle.
* The fault also sets its STATUS flag, as in the base, at the same clk edge
  at which RUN falls. A read that sees STACK_OVERFLOW or STACK_UNDERFLOW
  newly set with HALT at 1 therefore sees RUN at 0, unless CONTROL has been
  written since.
* HALT acts on the fault as it arrives, not on the sticky flags. Writing
  HALT to 1 while a flag is already set leaves RUN alone.
* With HALT at 0 a fault leaves RUN alone, as in the base.
* A CONTROL write that the core performs in the cycle in which the fault
  reaches CONTROL wins: RUN and HALT both take the written value. A write
  in a later cycle sets them as written after the fault has cleared RUN.
* Once RUN is written 1 again, a held batch starts at the next launch
  decision. With HALT still at 1, the next fault stops the block again.

Fault to launch decision
~~~~~~~~~~~~~~~~~~~~~~~~

Cycles are counted from cycle I, in which the sequencer issues the faulting
bundle (its issue register is set and its bundle register holds the CALL or
RETURN). The fault passes four registers before the launch decision sees
it:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - cycle
     - register holding the fault
     - cycles since the last issue (tight case)
   * - I
     - sequencer: issue and bundle registers, fault decoded
     - 0, batch active
   * - I + 1
     - sequencer: ``stack_overflow`` or ``stack_underflow``
     - 1
   * - I + 2
     - status pipe (``u_status_pipe``, one stage), at CONTROL's inputs
     - 2
   * - I + 3
     - CONTROL: RUN at 0, STATUS flag set
     - 3
   * - I + 4
     - run pipe (``u_run_pipe``, one stage): the sequencer's run input at 0
     - 4
   * - I + 5
     - run input still at 0
     - 5, earliest launch decision, blocked

RUN is seen low by the sequencer's launch decision four cycles after the
faulting issue. A batch can launch no earlier than five cycles after the
previous batch's last bundle has issued, because the sequencer counts the
cycles since its last issue and launches only at a count of 5 or more. The
faulting bundle issues no later than its
batch's last bundle, so RUN is low at every launch decision after that
batch, with at least one cycle to spare.

The tight case is an underflow in the last bundle: the RETURN on an empty
stack is itself the last bundle, RUN is seen low in cycle I + 4 and the
earliest launch decision is in cycle I + 5, which it blocks. After an
overflow the batch issues at least one more bundle, eight cycles later, so
the margin is at least nine cycles. Revision C's testbench checks these
figures.

Resets with HALT set
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - event
     - CONTROL after it
   * - core reset (rst_n)
     - RUN 1, HALT 0, read as 0x01. A fault in flight in the sequencer or
       the status pipe is dropped with the reset and clears nothing.
   * - ring reset (ring_rst_n)
     - unchanged, like every other core register. A halted block stays
       halted, and the batches that it holds stay held.

Halted block and state load
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A halted block keeps the batches that it has taken. A batch whose input
half is complete, or whose beats have started, stays in the input buffer
and does not start, and the attribute port goes on filling the other half
while it is free. BUSY does not count a held batch, so it falls once the
faulting batch has been exported. A state load is granted only with both
input halves empty and every output half exported, so a load that arrives
while a batch is held is never granted and ``ld_ready`` stays low. A host
that sees a STACK flag set with BUSY low must therefore recover as below
before it loads a corrected program.

The recovery from a halt is:

#. A core reset. The held batches and the buffers' contents are dropped, the
   bundle and constant memories are kept, the state registers are cleared,
   and CONTROL reads 0x01 (RUN 1, HALT 0). A load that was waiting at the
   port has had no beat taken, so its sender still holds it, and it is
   taken after the reset like any first load.
#. The state load, of a corrected program or of the state registers alone.
   No batch is taken until it ends.
#. CONTROL written with HALT 1 and RUN 1 (0x03).

The ring serves CONTROL as soon as the core has left reset, so the write of
step 3 may also come before the load ends, which covers the first batches
of the new program as well. Writing RUN 1 without a core reset runs the
held batches with the program that faulted, and each of them can halt the
block again.

The promise of the base holds in revision C while RUN is 1: a load is never
starved and never hangs on an accepted batch. With RUN at 0 after a halt, it
holds only once the recovery's core reset has dropped the held batches.
