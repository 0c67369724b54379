Pertuis-TSG interface
=====================

Pertuis-TSG takes tagged read and write commands from the host protocol engine, maps
them onto the disk's cylinders, heads and sectors, picks the queued command with the
shortest access time from the current head position, and sends the chosen command to
the disk formatter as a stream of track segments. Firmware loads the tables and reads
status through a register port on its own clock.

This note gives what is seen at the ports and registers. All times are in cycles of
core_clk unless a register-port clock (reg_clk) is named. An "edge" is a rising edge
of core_clk.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - core clock, 75 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - cmd_valid
     - in
     - 1
     - core_clk
     - command offered
   * - cmd_ready
     - out
     - 1
     - core_clk
     - command accepted when high together with cmd_valid
   * - cmd_data
     - in
     - 72
     - core_clk
     - command word
   * - seg_valid
     - out
     - 1
     - core_clk
     - segment offered
   * - seg_ready
     - in
     - 1
     - core_clk
     - formatter takes the segment
   * - seg_data
     - out
     - 64
     - core_clk
     - segment word
   * - srv_valid
     - in
     - 1
     - core_clk
     - servo position present, one cycle per wedge
   * - srv_pos
     - in
     - 32
     - core_clk
     - servo position word
   * - reg_clk
     - in
     - 1
     -
     - register port clock, 25 MHz, asynchronous to core_clk
   * - reg_rst_n
     - in
     - 1
     - async
     - register port reset, active low
   * - reg_req
     - in
     - 1
     - reg_clk
     - access request (level)
   * - reg_we
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - reg_addr
     - in
     - 16
     - reg_clk
     - word address
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - write data
   * - reg_ack
     - out
     - 1
     - reg_clk
     - access done (level)
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - read data, valid while reg_ack is high
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     - static
     - puts the internal resets under pin control, 0 in functional mode
   * - scan_in
     - in
     - 8
     - shift
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - shift
     - scan chain outputs

Both valid/ready ports transfer a word at every edge at which valid and ready are both
high. Once valid is high it stays high, with the word unchanged, until the transfer.
The block holds seg_valid and seg_data so. The host must hold cmd_valid and cmd_data so.

Formats
-------

Command word (cmd_data)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - tag
     - command tag, 0 to 31
   * - 52:5
     - lba
     - first logical block
   * - 68:53
     - count
     - number of blocks, 1 to 65535
   * - 69
     - write
     - 1 for a write, 0 for a read
   * - 70
     - parity_low
     - even parity over bits 34:0
   * - 71
     - parity_high
     - even parity over bits 69:35

Even parity means that the covered bits and the parity bit together hold an even
number of ones.

Servo word (srv_pos)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - wedge
     - servo wedge under the head, below WEDGES
   * - 11:9
     - head
     - active head
   * - 31:12
     - cylinder
     - cylinder under the head

Segment word (seg_data)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - sector
     - first sector of the segment on its track
   * - 23:12
     - length
     - sectors in the segment, 1 or more
   * - 26:24
     - head
     - head
   * - 46:27
     - cylinder
     - cylinder
   * - 51:47
     - tag
     - command tag
   * - 52
     - write
     - the command's direction bit
   * - 53
     - first
     - first segment of the command
   * - 54
     - last
     - last segment of the command
   * - 62:55
     - stamp
     - on the first segment, bits 7:0 of the wedge of the servo position that ranked
       the command; 0 on other segments
   * - 63
     - reserved
     - 0

Zone entry
~~~~~~~~~~

The zone table holds one 64-bit entry for each band, where a band is one head within
one zone. The entry of head h and zone z is at table index 32h + z. Bands are ordered
on the disk zone by zone, and head by head within a zone, so the band with order number
b = 8z + h holds the physical sectors from its own start up to the start of band b + 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - start
     - first physical sector of the band; all ones marks an unused band
   * - 51:32
     - cylinder
     - cylinder of the band's first track
   * - 63:52
     - sectors
     - sectors per track (SPT), 16 to 4095

The starts must rise strictly with the order number over the used bands, band 0 must
start at sector 0, and unused bands follow the used ones. A band holds fewer than
65,536 tracks, except the last used band, which runs to the end of the disk. An extent
that starts on its track 65,536 or later is refused (TRACK), and one that starts before
it runs on over the following tracks. Track k of a band (counting from 0) is on
cylinder start cylinder + k, on the band's head, and holds the band's physical sectors
start + k * SPT to start + (k + 1) * SPT - 1.

Slip entry
~~~~~~~~~~

The slip list holds runs of slipped (defective, skipped) physical sectors, in up to
512 entries of 64 bits, sorted by physical sector. SLIP_COUNT gives the number of
entries in use.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - start
     - first slipped physical sector of the run
   * - 51:32
     - before
     - slipped sectors in all earlier runs
   * - 59:52
     - length
     - slipped sectors in the run, 1 to 255
   * - 63:60
     - reserved
     - 0

Runs rise strictly in start. A run never crosses a track end. Two runs on one track are
separated by at least one good sector, so adjacent slipped sectors always form one run.
The before field of entry i equals the sum of the lengths of entries 0 to i - 1.

Split entry
~~~~~~~~~~~

A split point is a sector at which a servo wedge interrupts the data, so no segment may
contain both the split sector and the sector before it. Each zone has up to 16 split
points, the same on every track of the zone, at split table index 16z + k.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - sector
     - split sector, 1 to SPT - 1 for the smallest SPT of the zone's bands
   * - 30:12
     - reserved
     - 0
   * - 31
     - end
     - this entry and the following ones of the zone are not used

The split sectors of a zone rise strictly. The list ends at the first entry with end set,
or after index 15.

Seek curve
~~~~~~~~~~

The seek time for a distance of d cylinders comes from 16 points. Point k has a
distance d_k (20 bits), a base time b_k (12 bits) and a slope s_k (16 bits, in
units of 2^-16 wedge per cylinder). With k the largest index whose d_k is not above d
(or 0 if there is none, in which case d - d_k counts as 0)::

    seek(d) = min(4095, b_k + floor(s_k * (d - d_k) / 65536))

Seek times and all access times are in wedges. The distances must rise strictly, and d_0
is normally 0.

Operation
---------

Commands
~~~~~~~~

A command is accepted at the command port, checked, translated into physical extents
and queued for ranking. PARITY, TAG and COUNT are checked as a command is transferred,
and RANGE, EXTENTS and TRACK when it is translated, both in the order of the transfers.
The first failing check refuses the command:

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Refused when
   * - 1
     - PARITY
     - either parity bit is wrong
   * - 2
     - TAG
     - the tag is in use
   * - 3
     - COUNT
     - count is 0
   * - 4
     - RANGE
     - lba + count is above CAPACITY (lba taken at its full 48 bits)
   * - 5
     - EXTENTS
     - the command needs more than eight extents
   * - 6
     - TRACK
     - an extent starts on track 65,536 or later of its band

A refused command sends no segment. It sets STATUS.CMD_ERROR and records its tag and
code in STATUS. A command refused for PARITY, TAG or COUNT never marks its tag in use,
and a command refused for TAG leaves the command that holds the tag untouched.

A tag is in use from the transfer of its command until the transfer of the command's
last segment at the segment port, or until the command is refused for RANGE, EXTENTS or
TRACK (Status timing). A command transferred at edge X whose tag's last segment was
transferred at edge Y is refused for TAG if X is at or before Y, and accepted if X is
after Y. Up to 32 commands can be in use, one for each tag, so a full queue shows only
as TAG refusals. TAGS_IN_USE shows the tags in use.

cmd_ready is low while core_rst_n is low, in the two cycles after it rises, from the edge
after the write that sets CONTROL.HALT until the edge after the write that clears it
(Status timing), and while the command buffer (ten commands) is full.

Translation
~~~~~~~~~~~

A logical block L maps to physical sector P(L) = L + before_i + length_i, where i is the
largest slip entry with start_i - before_i not above L, or P(L) = L if there is none.
So a run of slipped sectors at 1000 and 1001 maps block 1000 to sector 1002.

The band of a physical sector P is the used band with the largest start not above P.
Within the band, the track is k = (P - start) / SPT and the sector is (P - start) mod
SPT.

A command is cut into extents, one for each band it touches. Extent j starts at the
command's block L_j (L_0 = lba), on the band of P(L_j), and covers the command's
remaining blocks or the blocks left in that band, whichever is fewer. The next extent
starts at the first block after it. An extent runs over consecutive tracks of its band.

The time from a command's transfer until it joins the queue or is refused is not fixed.

Segments
~~~~~~~~

Each extent is walked from its first physical sector, one track after another, and the
good sectors that hold its blocks are sent as segments. Slipped sectors are skipped and
cost no block. A segment is a run of consecutive good sectors of one extent on one
track that holds no split sector except as its first sector. Segments are as long as
these rules allow, so a segment ends at exactly one or more of these boundaries: the
extent's last block, the track's last sector, the sector before a split sector, or the
sector before a slipped sector. A segment never has length 0.

The segments of a command leave one after another, in block order, with first set on
the first and last set on the last. Segments of different commands never interleave.

Access time and ranking
~~~~~~~~~~~~~~~~~~~~~~~

Each queued command has a target position: the cylinder and head of its first extent's
first sector, and its target wedge floor(sector * WEDGES / SPT), where sector is that
sector's number on its track. The current position is the latest servo word, or
cylinder 0 and wedge 0 before the first servo word after a core reset. For a command
with target cylinder c and target wedge w, with the current cylinder c0 and wedge w0::

    seek   = seek(|c - c0|)
    r      = (w - w0) mod WEDGES
    access = seek + ((r - seek) mod WEDGES)

Here mod gives a result from 0 to WEDGES - 1, so the access time is the seek time plus
the rotational wait that is left once the seek ends, and it can cover several
revolutions. The head is not used in the access time.

A rank evaluates every queued command and chooses the one with the least access time.
Ties go to the lower tag. The choice is offered to the merge engine, which takes it when
its current command ends. A rank starts on every servo word, discarding any rank in
progress. A queue change (a translated command joining the queue, or a take) never
interrupts a rank. It starts a new rank when the current one ends, or at once if none is
running. A command that joins the queue during a rank may or may not be evaluated by
that rank, and it is evaluated by the next.

The choice is withdrawn at every take and offered again only by the end of a rank. A
command taken during a rank is never chosen by that rank: the rank then offers the best
of the other commands that it evaluates. A rank over an empty queue offers nothing.

Cycle timing
------------

Rank timing
~~~~~~~~~~~

Let S be the edge at which srv_valid is sampled high, and P = ceil(32 / LANES) the
number of passes (CAPABILITY). The rank started by that servo word ends at edge S + 7
+ P, and its choice is offered from then on, unless another servo word arrives before
it ends. A take at edge S + 8 + P or later therefore takes a command ranked on that
servo word, and a take before it takes an older choice. RANK_TIME records 8 + P for
each rank that a servo word starts and that ends. The specification's bound on this
time is 9 + P.

Take and first segment
~~~~~~~~~~~~~~~~~~~~~~

The merge engine takes a command at edge T when a choice is offered in the cycle before
T and either the merge engine is idle, or edge T writes the last segment of its current
command into the output FIFO. The first segment of the taken command is written into
the output FIFO at edge T + 24, or later only while the FIFO is full. The 24 edges
allow the engine to read all 16 split points of the zone before the first cut, one per
cycle, when the extent starts late in its track.

Output FIFO and port
~~~~~~~~~~~~~~~~~~~~

The output FIFO holds four segments ahead of the port register that drives seg_valid and
seg_data. The port register loads the FIFO's oldest segment at every edge at which the
FIFO holds one and either seg_valid is low or seg_ready is high. A segment written into
an empty FIFO at edge E is therefore on the port from edge E + 1 when the port register
is empty or being taken at E + 1. Within a track, with seg_ready held high, one segment
leaves the port every cycle. The one exception is a slipped-sector run that holds three
or more split sectors, after which the engine may pause for up to five cycles while it
drops the split points that the run passed. The segment after a track change leaves at
most seven cycles after the one before it for each track end crossed, a wholly slipped
track included, and the segment after an extent change at most 23 cycles. At a track's
start a pause adds to this. A new command costs the 24 edges of Take and first segment.

With seg_ready held high and the FIFO empty, the first segment of a command taken at
edge T is on the port from edge T + 25. Its predecessor's last segment, if that one was
written at edge T, is on the port from edge T + 1.

Registers
---------

reg_addr is a word address. Every access is acknowledged. An access to an unmapped
address reads 0, and a write there has no effect.

Each access is performed at one edge, the edge of the access, which lies after reg_req
rises and before reg_ack rises (Register port handshake). A read returns each register
as it stands before the edge of the access, and a write acts at that edge. A STATUS bit
that is set at the edge of a write that clears it stays set.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - CONTROL
     - RW
     - 0x1
     - 0 HALT
   * - 0x0001
     - STATUS
     - R, W1C
     - 0x3
     - 0 EMPTY, 1 WRITABLE, 2 CMD_ERROR, 3 REFUSED, 4 ABORT, 5 PORT_RESET,
       10:8 ERROR_CODE, 20:16 ERROR_TAG, 29:24 QUEUE_COUNT
   * - 0x0002
     - CAPABILITY
     - R
     -
     - 7:0 LANES, 15:8 PASSES, 23:16 REVISION (0 for this revision)
   * - 0x0003
     - RANK_TIME
     - R, write clears
     - 0
     - 7:0 longest counted rank time
   * - 0x0004
     - WEDGES
     - RW, table
     - 400
     - 9:0 wedges per revolution, 128 to 512
   * - 0x0005
     - CAPACITY
     - RW, table
     - 0
     - 31:0 logical blocks on the disk
   * - 0x0006
     - SLIP_COUNT
     - RW, table
     - 0
     - 9:0 slip entries in use, 0 to 512
   * - 0x0007
     - TAGS_IN_USE
     - R
     - 0
     - bit t set while tag t is in use
   * - 0x0040 + 2k
     - SEEK_DIST[k]
     - RW, table
     - 0
     - 19:0 d_k
   * - 0x0041 + 2k
     - SEEK_TIME[k]
     - RW, table
     - 0
     - 11:0 b_k, 31:16 s_k
   * - 0x1000 + 2i + w
     - ZONE[i]
     - RW, table
     -
     - w = 0: entry bits 31:0, w = 1: bits 63:32; i = 32h + z
   * - 0x2000 + 2i + w
     - SLIP[i]
     - RW, table
     -
     - w = 0: entry bits 31:0, w = 1: bits 63:32; i from 0 to 511
   * - 0x3000 + i
     - SPLIT[i]
     - RW, table
     -
     - i = 16z + k

The status fields:

- EMPTY is 1 while no command is in use and the command buffer, translator, merge
  engine, output FIFO and port register hold nothing.
- WRITABLE is HALT and EMPTY together. Table accesses are served only while it is 1.
- CMD_ERROR is set by every refused command and cleared by writing 1. ERROR_CODE and
  ERROR_TAG hold the refusal recorded last (Status timing). Of two refusals recorded at
  one edge, the one for PARITY, TAG or COUNT is kept.
- REFUSED is set by a table access made while WRITABLE is 0, and cleared by writing 1.
- ABORT is set when an access was ended by a core reset, and cleared when a read of
  STATUS returns it or by a register-port reset. A write does not clear it.
- PORT_RESET is set when a register-port reset cut an access that the core side had
  started, and cleared by writing 1. A reset after reg_ack has risen and before reg_req
  and reg_ack are both low may set it too.
- QUEUE_COUNT is the number of tags in use.

The memories (ZONE, SLIP, SPLIT) keep their contents through a reset and start with
unknown contents at power-up. Every other register takes its reset value.

Status timing
~~~~~~~~~~~~~

The status fields and cmd_ready change at these edges after an event at edge E.

.. list-table::
   :header-rows: 1

   * - Event at edge E
     - Change
   * - a command is transferred
     - EMPTY falls at E + 1. For a command refused for PARITY, TAG or COUNT it rises
       again at E + 2 if nothing else is in use. An accepted command's tag is set in
       TAGS_IN_USE at E + 1 and counted in QUEUE_COUNT at E + 2.
   * - a command transferred at E is refused for PARITY, TAG or COUNT
     - CMD_ERROR, ERROR_CODE and ERROR_TAG at E + 2
   * - a command is refused for RANGE, EXTENTS or TRACK
     - CMD_ERROR, ERROR_CODE, ERROR_TAG and the tag's bit of TAGS_IN_USE at E, so a
       command with that tag transferred at E is accepted. QUEUE_COUNT, and EMPTY if
       nothing else is in use, at E + 1.
   * - the last segment of a command is transferred
     - the tag's bit of TAGS_IN_USE at E + 1. QUEUE_COUNT, and EMPTY and WRITABLE if
       nothing else is in use, at E + 2.
   * - a write of CONTROL.HALT
     - HALT at E, cmd_ready at E + 1
   * - a take (revision 2)
     - AGED at E

Table accesses
~~~~~~~~~~~~~~

The registers marked "table" and the three memory windows hold what translation and
ranking use. A write to them is done only while STATUS.WRITABLE is 1; at any other time
it has no effect and sets STATUS.REFUSED. A read of a memory window is served while
WRITABLE is 1, and otherwise returns 0 and sets REFUSED. The table registers (WEDGES,
CAPACITY, SLIP_COUNT, SEEK_*) can be read at any time. A queued command is therefore
always translated, ranked and segmented with the tables that were in place when it
arrived.

Firmware sets HALT to stop the command port. Commands already accepted run to the end,
and WRITABLE rises once the last segment has left the port (Status timing). HALT is 1
after a core reset, so the first table load is accepted.

Register port handshake
~~~~~~~~~~~~~~~~~~~~~~~

Accesses use a four-phase handshake on reg_clk. Firmware raises reg_req with reg_we,
reg_addr and reg_wdata, and holds all four until reg_ack rises. The block performs the
access, drives reg_rdata and raises reg_ack. Firmware then lowers reg_req, and the
block lowers reg_ack. A new request may be raised once reg_ack is low. An access's
effect is complete when reg_ack rises, and reg_rdata holds the read value while reg_ack
is high (0 for a write). The number of cycles is not fixed.

Resets
------

core_rst_n and reg_rst_n are asynchronous, active low, and each clears its own domain.
Each must be held low for at least 160 ns (four reg_clk cycles) with both clocks
running. The block leaves each reset two cycles of its clock after the pin rises.

core_rst_n alone:

- clears the command buffer, translator, queue, ranking, merge engine, output FIFO and
  every core register to its reset value, so all tags are free, HALT is 1, and no
  segment is lost in flight but every queued command is dropped;
- holds cmd_ready and seg_valid low and ignores srv_valid until the core leaves reset;
- holds reg_ack low from the edge given in the table below until the register port
  sees the core leave reset. An access acknowledged before that edge was performed
  before the reset, or ends with ABORT. An access that the port had started when the
  core reset asserted, and that is not acknowledged by then, ends at the edge where the
  port sees the core leave reset: reg_ack rises once at that edge, with reg_rdata 0 and
  STATUS.ABORT set, and the access is not performed again. A write that the core had already performed is lost
  with the rest of the core state. An access requested while the core is in reset
  waits, and the port starts it at that same edge, after which it takes as long as any
  access. The port sees the core reset through a synchronizer, so a request raised in
  the three reg_clk cycles after core_rst_n falls may instead end with ABORT, as a
  started one does.

The register port sees the core reset through a two-flop synchronizer on reg_clk. With
test_mode at 0 the edges are counted as follows.

.. list-table::
   :header-rows: 1

   * - Event
     - Rising edge of reg_clk
     - At the port
   * - core_rst_n falls
     - third after the fall
     - reg_ack is low from this edge on
   * - the core leaves reset, at the second rising edge of core_clk after core_rst_n
       rises
     - third after the core leaves reset
     - an access cut by the reset is acknowledged with ABORT, and a waiting request is
       started

reg_rst_n alone:

- clears the register port, STATUS.ABORT with it, and holds reg_ack low;
- leaves the queue, the tables and the data ports running;
- an access in progress at the core is either performed exactly once or not at all,
  and never partly (a table word or register is written whole or not written). If the
  core had started it, STATUS.PORT_RESET is set. No access is performed that firmware
  did not request.

Both together clear both domains. reg_req may be high when a reset ends. It is then
served as a new request once the port leaves reset.

Test mode
---------

With test_mode at 1 the internal resets follow the reset pins directly, so that the
scan tester controls them. With scan_en at 1 every flip-flop shifts along one of eight
chains from scan_in[i] to scan_out[i]. Both are 0 in functional operation. The chains'
order is given in the integration notes.

With test_mode at 1 and scan_en at 0, the setting in which a scan test captures, the
block works as in functional operation except at its resets. Nothing then synchronizes
a reset pin, so the tester must change core_rst_n and reg_rst_n away from the rising
edges of both clocks. The core leaves reset as core_rst_n rises, and the register port
sees the core reset without delay:

- reg_ack is low from the first rising edge of reg_clk after core_rst_n falls;
- at the first rising edge of reg_clk after core_rst_n rises, an access cut by the reset
  is acknowledged with ABORT, and a waiting request is started.

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - command with a tag in use
     - refused (TAG); the holder is untouched
   * - command transferred just after its tag's last segment
     - accepted if transferred after the last segment's transfer edge, refused if at
       or before it
   * - a 33rd command
     - refused (TAG), since every tag is in use
   * - command needing more than eight extents
     - refused (EXTENTS); no segment is sent, and its tag is freed
   * - command buffer full
     - cmd_ready low; nothing is lost
   * - table write or memory read while not WRITABLE
     - no effect, read data 0, REFUSED set, access acknowledged
   * - HALT set with commands in use
     - accepted commands complete; cmd_ready stays low
   * - servo word during a rank
     - the rank restarts; the previous choice stays offered until the new rank ends
   * - servo word at the edge of a take
     - the take gets the choice offered before it; the new rank excludes the taken
       command
   * - command joins the queue during a rank
     - evaluated by this rank or by the next one, either way
   * - two commands with equal access time
     - the lower tag is chosen
   * - register access during a core reset
     - see Resets: acknowledged with ABORT if started, else delayed
   * - register access during a register-port reset
     - performed once or not at all, never twice; PORT_RESET if the core had started it
   * - request high when a reset ends
     - served as a new request

Revision 1 (final drop)
-----------------------

Revision 1 is the final drop of the block. It adds a head-switch penalty and a
write-settle penalty to the access time of every queued command, and aging. A command
becomes aged once a number of takes of other commands set by firmware has counted
against it, and an aged command ranks ahead of every command that is not aged.
Everything above describes revision 0 and holds for revision 1 unless this section says
otherwise. CAPABILITY.REVISION reads 1 in revision 1 and 0 in revision 0.

Added registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0008
     - HEAD_PENALTY
     - RW, table
     - 0
     - 7:0 wedges added when the target head differs from the current head
   * - 0x0009
     - WRITE_PENALTY
     - RW, table
     - 0
     - 7:0 wedges added to a write
   * - 0x000A
     - AGE_LIMIT
     - RW, table
     - 0
     - 3:0 counted pass-overs after which a command is aged, 0 for no aging

These are table registers. A write is done only while STATUS.WRITABLE is 1, and at any
other time it has no effect and sets STATUS.REFUSED, as in Table accesses. A read is
served at any time. Bits above a field are ignored by a write and read as 0. WRITABLE
requires that no tag is in use, so the penalties and the limit never change while a
command is in use.

In revision 0 the three addresses are unmapped. They read 0, and a write there has no
effect and does not set REFUSED.

Penalties
~~~~~~~~~

The current head is the head field (srv_pos bits 11:9) of the latest servo word, or head
0 before the first servo word after a core reset. It belongs to the current position, so
a rank uses the head of the same servo word as its cylinder and wedge. A queued command's
target head is the head of its first extent's first sector, and it is a write when the
write bit of its command word is 1. With seek and r as in Access time and ranking::

    penalty = (HEAD_PENALTY if the target head differs from the current head, else 0)
            + (WRITE_PENALTY if the command is a write, else 0)
    seek'   = min(4095, seek + penalty)
    access  = seek' + ((r - seek') mod WEDGES)

The penalties are added before the rotational wait is reduced, so the wait still counts
from the end of the seek and settle. The penalty is at most 510, and seek' stops at 4095
as seek does, so a penalty adds nothing to a seek time of 4095. The access time is at
most 4095 + WEDGES - 1 and is kept exactly, so two commands tie only when their access
times are equal.

Aging
~~~~~

Each tag has a pass-over count from 0 to AGE_LIMIT, which cannot be read. While the tag
is not in use its count is held at AGE_LIMIT, so every command starts with AGE_LIMIT at
its transfer.

A take at edge T is a pass-over for every other command whose tag is in use after edge T.
That is every command transferred at an edge X before T (X < T) whose last segment was
not transferred before T. At edge T + 1 each such command's count falls by one, unless it
is already 0 or a command that is queued after edge T is aged. A take at the edge of a
command's own transfer (T = X) is not a pass-over for it.

A command is aged while it is queued, its count is 0 and AGE_LIMIT is not 0. It is queued
from the edge at which it joins the queue, after its translation, until its take. While
any queued command is aged no count falls, so a command can then become aged only by
joining with a count that is already 0. An aged command stays aged until it is taken.

The taken command's count is not lowered by its own take. Later takes may lower it while
its segments leave, which has no effect because the command is no longer queued, and it
is held at AGE_LIMIT again once the tag is free. A command refused for RANGE, EXTENTS or
TRACK frees its tag in the same way. A command refused for PARITY, TAG or COUNT never
marks a tag in use and changes no count.

AGE_LIMIT cannot change while a tag is in use, and its reset value 0 turns aging off. A
core reset frees every tag, so no count outlives it. HALT and a register-port reset leave
the counts as they are, and takes made while HALT is 1 count as usual.

The take edge is not a port signal. With seg_ready held high and the output FIFO empty,
the first segment of the command taken at edge T is on the port from edge T + 25 (Output
FIFO and port), so a take is a pass-over for a command transferred at edge X exactly when
that first segment appears at edge X + 26 or later. The join is not visible at the ports
either. It matters only for a command whose count reaches 0 before it joins, since that
command stops the counts from its join on. Where such a command may or may not have
joined by a take, either outcome of that take is allowed.

Order of a rank
~~~~~~~~~~~~~~~

A rank orders the commands that it evaluates by three keys, each one deciding only where
the ones before it are equal:

- an aged command comes ahead of every command that is not aged, whatever the access times
- the lesser access time comes first
- the lower tag comes first

With AGE_LIMIT at 0 no command is aged. When every evaluated command is aged, the order is
by access time and tag alone. A take during a rank is handled as in revision 0. The rank
never chooses the taken command, and offers the best of the others that it evaluates by the
same three keys.

Rank timing in revision 1
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has one more stage, so every rank ends one edge later than in revision 0. The
rank started by a servo word sampled at edge S ends at edge S + 8 + P, and its choice is
offered from then on, unless another servo word arrives before it ends. A take at edge
S + 9 + P or later takes a command ranked on that servo word, and a take before it takes
an older choice. A take at an edge T with S < T < S + 9 + P is called a take in a servo
rank below. RANK_TIME records 9 + P for each rank that a servo word starts and that ends,
which equals the bound. The timing from a take to its first segment is unchanged.

The order now depends on when a rank looks at the counts, so the passes are timed here.
A rank starts at an edge R. For a servo rank R is S. A queue change (a join, or a take at
edge T) starts a rank at its own edge if no rank is running then, and otherwise at the
edge at which the running rank ends. A servo word sampled at S takes over every queue
change at an edge up to S. Its rank evaluates those changes, so no other rank starts for
them. A change at S + 1 or later starts a rank when the servo rank ends. This holds in
revision 0 as well. Pass p (0 to P - 1) evaluates the tags from p * LANES to
p * LANES + LANES - 1 that are below 32. It evaluates a command that is queued after edge
R + p and still queued after edge R + 7 + p, and it reads which commands are aged in the
cycle after edge R + 7 + p. The rank ends at edge R + 8 + P.

A take at edge T therefore removes the taken command from the passes with R + 7 + p at T
or later, and its count changes are seen by the passes with R + 7 + p at T + 1 or later.
A rank that starts at T - 6 or later sees every count that the take changed. A rank that
started earlier and is running at T may see the old counts in its first passes and the
new ones in its later passes, and it offers the best over what each pass saw.

Unless a servo word discards the rank that would offer it, a choice that saw every count
changed by the take at T is offered by edge T + 9 + 2P (T + 21 at six lanes). If the rank
running at T started at T - 7 or earlier, it ends by T + 1 + P, and the rank that the take
starts then ends by T + 9 + 2P. A rank that started later sees the new counts itself and
ends by T + 7 + P. With no rank running, the take's own rank ends at T + 8 + P. The next
take comes at T + 24 at the earliest, since the command taken at T must first write its
last segment. A take that is not in a servo rank therefore gets a choice that saw all the
counts of the take before it.

Bound on pass-overs
~~~~~~~~~~~~~~~~~~~

With AGE_LIMIT at A (1 to 15), take a command transferred at edge X and taken at edge
T_C. The takes of other commands at edges from X to T_C - 1 number at most A + 62, plus
one for each of them that is a take in a servo rank. The bound is 63 at A = 1 and 77 at
A = 15. Once the command is aged, at most 31 other commands are taken before it, plus one
for each take in a servo rank. The bound holds for any traffic that keeps to the port
rules, and it is derived as follows:

- At most 31 of the takes are of commands transferred before X, since at most 31 other
  tags are in use at X.
- Commands transferred after X (later commands) join the queue after this one, since
  commands are translated in the order of their transfers, so they are taken only while
  this one is queued. Their counts are never below its count, because every pass-over
  that lowers theirs also lowers its count while that is above 0.
- At most A takes lower the command's count. Any other take while its count is above 0
  comes while an aged command is queued. Outside a servo rank such a take is never of a
  later command, because a later command cannot be aged while this one is not, and a rank
  that evaluates a later command also sees every aged command that joined before it (the
  specification shows this in its Final drop section).
- While the command is queued with count 0 it is aged, and no count falls until its take.
  Outside a servo rank every take in that time is of a command that was in use when it
  became aged, at most 31.
- A take in a servo rank can take a choice made before the latest change of the aged
  commands, and it adds at most one.

This gives at most 31 + A + 31 takes outside servo ranks.

Revision 1 with the features off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With HEAD_PENALTY, WRITE_PENALTY and AGE_LIMIT at 0, their reset values, revision 1
behaves in functional operation at every port as revision 0, with these exceptions:

- CAPABILITY.REVISION reads 1.
- Every rank ends one edge later, whether a servo word or a queue change started it, and
  a rank that waits for the running one starts one edge later. RANK_TIME reads one more
  than in revision 0.
- A take at edge S + 8 + P gets the choice offered before the servo word at S, where
  revision 0 gives the new one.
- A take that waits for a choice comes one edge later, and the command's segments with
  it. For example, after a command joins an empty queue while the merge engine is idle,
  its take and its first segment come one edge later than in revision 0.
- Where revision 0 leaves an outcome free, such as whether a rank evaluates a command that
  joins during it, the two revisions can differ.
- Writes to 0x0008 to 0x000A follow the rule of Added registers, where revision 0 treats
  the addresses as unmapped.

The scan chains differ in length between the revisions, so scan shift is not covered by
this list.

Cases in revision 1
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - penalty or limit written while a command is in use
     - refused as a table write (Added registers)
   * - seek plus penalty above 4095
     - seek' is 4095
   * - servo word with a new head during a rank
     - the rank restarts with the new head, and until it ends the choice ranked with the
       old head stays offered and can be taken
   * - take during a rank while the offered command is aged
     - the rank offers the best of the others, aged ones first
   * - take during a rank that makes another command aged
     - seen aged by the passes that read in the cycle after edge T + 1 or later, and by
       every pass of the rank that the take starts
   * - command transferred at the edge of a take
     - not a pass-over for it, though later takes are
   * - command transferred before a take and not yet queued
     - the take is a pass-over for it
   * - command whose count reaches 0 before it joins
     - aged from its join, and no count falls from then on while it is queued
   * - take while a queued command is aged
     - no count falls
   * - every queued command aged
     - ranked by access time and tag
   * - taken command
     - its count is not lowered by its own take, and is held at AGE_LIMIT again once its
       tag is free
   * - command refused for RANGE, EXTENTS or TRACK
     - its tag is freed and its count held at AGE_LIMIT
   * - AGE_LIMIT at 0
     - no command is aged, every count stays 0
   * - HALT set with commands queued
     - takes go on and keep counting
   * - core reset with commands queued
     - queue dropped and every tag freed, penalties and AGE_LIMIT back to 0

Revision 2
----------

Revision 2 is a metal-only change of revision 1. It adds one status bit, AGED, which tells
firmware whether a take has come from the aged part of the order (Order of a rank) since
the bit was last cleared. Firmware can then set AGE_LIMIT from the drive's own workload.
Everything that holds for revision 1 holds for revision 2 unless this section says
otherwise. CAPABILITY.REVISION reads 2.

STATUS in revision 2
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Reset
     - Meaning
   * - 6
     - AGED
     - R, W1C
     - 0
     - a command that its rank found aged was taken

STATUS keeps its reset value 0x3. In revisions 0 and 1 bit 6 reads 0, and writing 1 to it
has no effect.

When AGED is set
~~~~~~~~~~~~~~~~

A take at edge T sets AGED at edge T when the taken command was aged in the rank that
offered it. The pass that evaluates a command reads whether it is aged in the cycle after
edge R + 7 + p (Rank timing in revision 1), and the choice carries that reading from the
end of the rank to the take. An aged command stays aged until its take, so the take of a
command that was aged when its pass read it always sets AGED. A command whose count
reaches 0 after its pass read it is offered as not aged, and its take on that offer does
not set AGED. AGED so tells whether the aging order decided a choice that was taken. With
AGE_LIMIT at 0 no command is aged and no take sets AGED.

Whether a pass reads a count before or after it reaches 0 depends on the edge at which the
rank started, which a join or a take sets and the ports do not show (Rank timing in
revision 1). For a command whose count reaches 0 while the rank that offers it is running,
either outcome of its take is therefore allowed. In revision 2 the edge of a join so matters
for AGED as well as in the case that Aging names.

AGED is 1 from edge T on, until a clearing write or a core reset. A STATUS read returns it
as the rule of Registers gives.

The take edge is not a port signal. With seg_ready held high and the output FIFO empty,
the first segment of the command taken at edge T is on the port from edge T + 25 (Output
FIFO and port), and later only while the FIFO is full. So a STATUS read whose reg_req
rises after that segment appears on the port returns AGED = 1, unless a clearing write
or a core reset came after the take.

Clearing AGED
~~~~~~~~~~~~~

A write to STATUS with bit 6 at 1 clears AGED, as it clears CMD_ERROR and REFUSED, and a
take at the edge of that write leaves AGED at 1, so that no take is lost (Registers). A
write with bit 6 at 0 leaves it as it is, and a read never changes it.

Cases in revision 2
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - take of a command that its rank found aged, with no access at that time
     - AGED is 1 from the take's edge, and every later STATUS read returns 1 until a
       clearing write or a core reset
   * - take and clearing write at one core edge
     - AGED stays 1
   * - take while a clearing write is in progress at the port
     - AGED reads 1 afterwards if the take came at or after the write's core edge, and 0
       if before; the port does not show which, so either outcome is allowed
   * - take and STATUS read at one core edge
     - the read returns the value from before the take, and the next read returns 1
   * - take while a STATUS read is in progress at the port
     - the read returns 0 or 1 (either is allowed), and the next read returns 1
   * - takes while HALT is 1
     - take and set AGED as at any other time; writing HALT leaves AGED as it is
   * - core reset, alone or with a register-port reset
     - AGED is 0 from the reset on, together with the rest of the core; the first STATUS
       read after the core leaves reset returns AGED at 0 (STATUS 0x3, or 0x13 where the
       reset cut an access and ABORT is set)
   * - take at the edge at which core_rst_n falls
     - the reset wins, AGED is 0
   * - register-port reset alone
     - AGED keeps its value; the first STATUS read after the port leaves reset returns it
   * - clearing write cut by a register-port reset
     - performed once or not at all (Resets); AGED is either cleared or kept, never set
       by the write
   * - AGE_LIMIT at 0
     - no take sets AGED; a value set while AGE_LIMIT was above 0 stays until cleared
   * - take of a command that became aged after its pass read it
     - AGED is not set by that take
   * - take of a command whose count reached 0 while the rank that offered it ran
     - AGED may be set or not (When AGED is set)
   * - STATUS read with ABORT set
     - ABORT is returned and cleared as in revision 0; AGED is returned and not cleared

Revision 2 with aging off
~~~~~~~~~~~~~~~~~~~~~~~~~

With AGE_LIMIT at 0 since the last core reset, revision 2 behaves in functional operation
at every port as revision 1, except that CAPABILITY.REVISION reads 2 and that a STATUS
write with bit 6 at 1 clears a bit that is already 0. The ranks, takes, segments and their
cycle timing are those of revision 1, and so are the scan chains' order and length. A
value of AGED set while AGE_LIMIT was above 0 stays until it is cleared, as the cases
above give. In scan capture (test_mode at 1, scan_en at 0) three flops that held constants
in revision 1 take their functional inputs, so test patterns made for revision 1 must be
made again.

Speed grade
-----------

The 80 MHz speed grade is revision 2 with core_clk at 80 MHz (12.5 ns). Its ports,
registers, cycle timing and reset rules are revision 2's, counted in edges of its own
core_clk. The minimum reset length stays 160 ns, which is 12.8 cycles of its core_clk and
still four reg_clk cycles. Because the core edges come closer together, a core reset falls
more often within the three reg_clk cycles before a request, where Resets lets that request
end with ABORT.
