===================
che_node interfaces
===================

The node talks to its chain neighbours on the west and east edges, to the MIMO
detector on the south edge, and to the radio front end and the control processor
on the north edge. Every output is driven straight from a flop and every input
goes only to flops, so no combinational path crosses the block. Each interface
is synchronous to one clock, and its budget counts from the mean clock arrival at
the port registers.

.. list-table:: Interface budgets
   :header-rows: 1
   :widths: 22 10 12 14 14

   * - Interface
     - Edge
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - Chain, statistics in and relay out
     - west
     - core_clk
     - 360
     - 360
   * - Chain, statistics out and relay in
     - east
     - core_clk
     - 360
     - 360
   * - Estimate readout
     - south
     - core_clk
     - 450
     - 450
   * - Pilot ingress
     - north
     - rx_clk
     - 815
     - (no outputs)
   * - AXI4-Lite control
     - north
     - ctl_clk
     - 820
     - 820

Minimum input and output delays are 0 ps on every port. In shift mode the
scan ports, and the functional ports that the tester holds steady, are timed
against scan_clk with 1,000 ps outside the block.

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 58

   * - Port
     - Dir
     - Width
     - Description
   * - core_clk
     - in
     - 1
     - Main clock, 1.1 GHz from the chip PLL.
   * - ctl_clk
     - in
     - 1
     - 550 MHz, the chip clock generator's divide-by-2 of the PLL. Its rising
       edges coincide with rising edges of core_clk.
   * - rx_clk
     - in
     - 1
     - 491.52 MHz from the front end, asynchronous to the other clocks.
   * - scan_clk
     - in
     - 1
     - 200 MHz from the test controller, used in shift mode only.
   * - core_rst_n
     - in
     - 1
     - Reset of the core domain, active low, asserted asynchronously.
   * - ctl_rst_n
     - in
     - 1
     - Reset of the ctl domain, active low, asserted asynchronously.
   * - rx_rst_n
     - in
     - 1
     - Reset of the rx domain, active low, asserted asynchronously.
   * - scan_mode
     - in
     - 1
     - Static. 0 in functional mode, 1 in shift mode, where it selects scan_clk
       at each clock root.
   * - scan_en
     - in
     - 1
     - 0 in functional mode, 1 in shift mode. Opens every clock gate.
   * - scan_in
     - in
     - 16
     - Scan chain inputs, one per chain. Unused until the chains are stitched.
   * - scan_out
     - out
     - 16
     - Scan chain outputs. Driven low until the chains are stitched.

A reset pulse of any width is caught. Edges are counted on the domain's own
clock from the port edge.

.. list-table:: Internal reset timing
   :header-rows: 1
   :widths: 30 22 40

   * - Internal reset
     - Rises (edges after the port falls)
     - Ends (edges after the port rises)
   * - ctl, rx
     - 2
     - 4 (two synchronizer and two retiming flops)
   * - core
     - 2
     - 20 (the same four, then 16 stretch cycles)

Flops with a synchronous reset, port flops included, therefore hold their
reset values from the third edge after the port falls. A core_rst_n pulse
shorter than one core_clk cycle keeps the core reset high from the second to
the 20th edge after it, and link_up and the other core outputs can change from
the 21st. The core reset is stretched so that chain words and credits already
in flight land while the node is still in reset.

A raw core_rst_n also resets the rx half of the pilot FIFO, and a raw rx_rst_n
resets its core half and the core side of ingress, so both halves always enter
reset together. The core copy of rx_rst_n is timed like the core reset, and
the rx copy of core_rst_n like the rx reset, each on its own clock. What each
reset does at the ports is given in `Resets in mid-transfer`_.

Chain ports
===========

Eight nodes form a chain from the head (west end) to the tail (east end).
Statistics words flow east and relay words flow west. Each direction of each
link is a valid/credit channel on core_clk.

.. list-table:: West edge
   :header-rows: 1
   :widths: 18 8 8 56

   * - Port
     - Dir
     - Width
     - Description
   * - w_stat_valid
     - in
     - 1
     - A statistics word from the west neighbour is on w_stat_data.
   * - w_stat_data
     - in
     - 64
     - Statistics word.
   * - w_stat_credit
     - out
     - 1
     - One pulse for each freed entry of the node's statistics buffer.
   * - w_thr_valid
     - out
     - 1
     - A relay word is on w_thr_data.
   * - w_thr_data
     - out
     - 64
     - Relay word.
   * - w_thr_credit
     - in
     - 1
     - One pulse for each freed entry of the west neighbour's relay buffer.
   * - w_link_up
     - out
     - 1
     - High while the node's core domain is out of reset.
   * - w_peer_up
     - in
     - 1
     - The west neighbour's e_link_up.

.. list-table:: East edge
   :header-rows: 1
   :widths: 18 8 8 56

   * - Port
     - Dir
     - Width
     - Description
   * - e_stat_valid
     - out
     - 1
     - A statistics word is on e_stat_data.
   * - e_stat_data
     - out
     - 64
     - Statistics word.
   * - e_stat_credit
     - in
     - 1
     - One pulse for each freed entry of the east neighbour's statistics buffer.
   * - e_thr_valid
     - in
     - 1
     - A relay word from the east neighbour is on e_thr_data.
   * - e_thr_data
     - in
     - 64
     - Relay word.
   * - e_thr_credit
     - out
     - 1
     - One pulse for each freed entry of the node's relay buffer.
   * - e_link_up
     - out
     - 1
     - High while the node's core domain is out of reset.
   * - e_peer_up
     - in
     - 1
     - The east neighbour's w_link_up.

Word formats
------------

Both kinds of word carry the same header. The occasion number is the pil_occ
value sampled on the occasion's first pilot beat.

.. list-table:: Chain word header and value
   :header-rows: 1
   :widths: 14 70

   * - Bits
     - Contents
   * - 63:56
     - Word index.
   * - 55:52
     - Sent as 0.
   * - 51:48
     - Occasion number.
   * - 47:0
     - Value, as given per index below.

.. list-table:: Statistics words, sent in index order
   :header-rows: 1
   :widths: 12 70

   * - Index
     - Value in bits 47:0
   * - 0
     - Noise sum (taps 64 to 127).
   * - 1 to 64
     - Tap sum of tap index - 1 (tap 0 to tap 63).

.. list-table:: Relay words, sent in index order
   :header-rows: 1
   :widths: 12 70

   * - Index
     - Value
   * - 0
     - Threshold T in bits 47:0.
   * - 1
     - Mask bits 31:0 in bits 31:0, bits 47:32 zero.
   * - 2
     - Mask bits 63:32 in bits 31:0, bits 47:32 zero.

Every sum is unsigned and adds modulo 2^48. The tail computes the threshold
and mask from the statistics words as they leave its adder, as given in
*che_node plan*, section "Threshold and mask". Mask bit n compares the value of
statistics word n + 1 with T.

Link protocol
-------------

The rules below hold for each of the four channels of a node, a statistics
channel with an 8-word receive buffer and a relay channel with a 4-word receive
buffer.

* The sender puts one word on the port for one cycle with valid high. Data is
  only meaningful while valid is high.
* The sender keeps a credit count. It adds 1 for each credit pulse and
  subtracts 1 for each word sent, and it sends only while the count is above 0.
* The receiver buffers the word, with a bypass when the buffer is empty, and
  pulses credit for one cycle when the entry is freed. It pulses at most once
  a cycle.
* A link is up at a node when its own core domain is out of reset and its
  registered copy of the peer's link-up input is high.
* While the link is not up, the sender holds its count at 0 and sends nothing,
  and the receiver empties its buffer and drops arriving words. Words waiting to
  leave stay queued.
* When the link comes up, the receiver returns a full set of credits (8 or 4
  pulses on consecutive cycles), starting no earlier than two cycles after it
  first sees the link up. This gives the peer time to lift its own hold before
  the credits arrive. After that, one credit follows each freed entry.

The rule depends only on levels, so a reset of any one node leaves both of its
links consistent once it ends.

A word that the node passes, or adds its sum to, leaves at most 3 core cycles
after it arrives (input register, add register, output register) when the node
does not have to wait and holds credit. A relay word is forwarded with the same
latency.

Roles and forwarding
--------------------

CTRL.ROLE selects the role: 0 head, 1 middle, 2 tail, 3 middle. A head takes
and drops every word that reaches its west statistics receiver, and never
drives w_thr_valid. A tail does the same at its east relay receiver and never
drives e_stat_valid. These receivers keep to the link rules whatever the role,
so each returns a full set of credits when its link comes up and one credit
for every word it drops. A change of role with the link up returns no credits,
and the neighbour's count stays right. w_link_up and e_link_up follow only the
core reset.

The head sends statistics words 0 to 64 of its own sums east, one a cycle
from the cycle its sums are ready while it holds credit, so a TIMEOUT below 66
stops it after TIMEOUT - 1 words (none for 0). A middle node or tail treats a
statistics word of occasion X by these rules, in this order:

1. If the node skipped X, because the configuration it copied at X's first
   beat had ENABLE = 0, the word passes unchanged.
2. If the node holds sums of X that are ready and not yet sent, it adds its
   next sum when that sum has the word's index, and otherwise passes the word
   unchanged.
3. If the node has X in progress (its first beat taken, sums not ready), the
   word waits in the buffer. It also waits when X is newer than the node's last
   occasion and the node is enabled.
4. Otherwise (an older occasion, or one the node has dropped) the word passes
   unchanged.

X is newer when (X - last) mod 16 is 1 to 7, where last is the number of the
last occasion whose first beat the node took, skipped occasions included.
After a core reset, before the node has taken any first beat, no occasion is
newer. For a newer occasion the node counts as enabled only while both the
ENABLE copied at its last first beat and the live CTRL.ENABLE are 1. So after a
ctl reset (ENABLE = 0), after software clears ENABLE, and after a skipped
occasion until the next first beat with ENABLE = 1, the node forwards every
word. A head sends nothing for an occasion whose copied ENABLE is 0. Clearing
the live ENABLE does not stop the sums of an occasion already taken. A disabled
tail still sinks statistics words and returns the relay.

In rule 2 the indices differ only when the node took X's first beat after some
of X's words had already passed it. The node then adds nothing to X.

A middle node or tail checks the index of each statistics word. It expects 0,
1, up to 64 for one occasion. The first word of a new occasion number must be
index 0. A word with any other index than the expected one starts a gap, and
then:

* that word and every later statistics word of that occasion are dropped and
  not forwarded,
* the node discards its unsent sums of that occasion,
* the GAP event is raised.

No relay can follow a gap, so every node that waits for that occasion ends it
with the fallback mask.

A node that times out after some but not all of its sums of X have left treats
the rest of X the same way. The word it is deciding in that cycle and every
later statistics word of X are dropped, and no GAP is raised. A timeout before
any of its sums has left lets the later words of X pass unchanged. A sum counts
as having left once it is in the node's add register, and a word held there
still leaves.

The tail sinks statistics words after its add. Once it has received all 65
words of one occasion in order, it sends relay words 0, 1 and 2 of that
occasion west. It does this also when it holds no sums of its own for the
occasion. The tail computes T with the ALPHA copied at its last first beat, or
with the reset value 0x0400 if it has taken no first beat since a core reset.
A tail whose previous relay has not all left holds the next occasion's
statistics words until it has, and computes that occasion's relay only then.
If the hold outlasts the tail's own wait of TIMEOUT cycles, the tail ends the
occasion with the fallback mask and computes no relay for it.

A middle node forwards every relay word west unchanged. Each word moves from
the relay buffer into a forward register and from there to the west port, and
it can enter the forward register only when that register is empty or the word
in it is sent west in the same cycle. The node checks the order of relay words,
and applies a relay, as the words enter the forward register and not as they
arrive. It applies the relay of occasion X when word 2 of X enters the forward
register, if words 0, 1 and 2 of X entered in that order and the node waits for
X in that cycle. By then words 0 and 1 have been sent west, while word 2 may
still wait for a credit. So a middle node whose west neighbour withholds relay
credits, or whose west link is down, does not apply a relay that it already
holds, and it times out if the hold lasts longer than its TIMEOUT. Other relay
words are forwarded and not applied. The head takes every relay word from its
buffer as it arrives, so it applies a relay on arrival by the same order rule,
and forwards nothing.

A node waits from the moment its sums are ready. A middle node or head stops
waiting when it applies a relay, and the tail when it has computed its own
relay. After TIMEOUT core cycles of waiting, the node applies the fallback mask
copied at the occasion's first beat instead, raises the TIMEOUT event, discards
its unsent sums and goes on to the inverse transform. A relay of that occasion
that completes later is forwarded and not applied.

Estimate readout
================

.. list-table:: South edge
   :header-rows: 1
   :widths: 18 8 8 56

   * - Port
     - Dir
     - Width
     - Description
   * - s_est_valid
     - out
     - 1
     - A beat is on the port.
   * - s_est_ready
     - in
     - 1
     - The detector takes the beat in this cycle.
   * - s_est_data
     - out
     - 128
     - Four estimates, subcarriers 4w to 4w+3.
   * - s_est_stream
     - out
     - 5
     - Stream number, antenna * 4 + layer.
   * - s_est_occ
     - out
     - 4
     - Occasion number.
   * - s_est_first
     - out
     - 1
     - First beat of the occasion's readout.
   * - s_est_last
     - out
     - 1
     - Last beat of the occasion's readout.

A beat is taken in a cycle where s_est_valid and s_est_ready are both high.
While s_est_valid is high and s_est_ready is low, every output of the port
holds its value. The node never lowers s_est_valid without a transfer, except
by a core reset.

An occasion is read out antenna by antenna, within an antenna layer by layer
(layers below the layer count only), and within a stream word w = 0 to 31, 32
beats a stream. For four layers that is 1,024 beats. s_est_stream is
antenna * 4 + layer for every layer count, so with two layers the streams are
0, 1, 4, 5, up to 28, 29, in 512 beats. Sample j of a beat (j = 0 to 3) is the estimate
of subcarrier 4w + j and sits in s_est_data[32j+31:32j], with I in the low 16
bits and Q in the high 16 bits, both signed.

Readout of antenna a starts once its inverse transform has landed in the banks,
and its beats always follow those of antenna a - 1. It does not wait for the
inverse transform of the next antenna, so the detector sees beats as soon as
each antenna is done. s_est_first marks the first beat of antenna 0, layer 0,
and s_est_last the last beat of antenna 7 in the last layer.

The occasion number lets the detector find a dropped or cut occasion as a gap
in s_est_occ between two s_est_first beats.

Pilot ingress
=============

.. list-table:: North edge, pilot
   :header-rows: 1
   :widths: 18 8 8 56

   * - Port
     - Dir
     - Width
     - Description
   * - pil_valid
     - in
     - 1
     - A beat is on the port. Only beats with pil_valid high count.
   * - pil_data
     - in
     - 64
     - Two resource elements (REs).
   * - pil_sop
     - in
     - 1
     - First beat of an occasion.
   * - pil_occ
     - in
     - 4
     - Occasion number, sampled on the beat with pil_sop.

There is no back-pressure on this port. pil_data[31:0] holds RE 2b and
pil_data[63:32] holds RE 2b+1, where b is the beat within its antenna. Each RE
has I in bits 15:0 and Q in bits 31:16, both signed.

An occasion is 2,048 beats, starting with the beat that carries pil_sop.
Antenna a takes beats 256a to 256a+255, which carry its REs 0 to 511. Each
group of four REs 4k to 4k+3 gives subcarrier k of the four layers.

The pilot source must give consecutive occasions different occasion numbers.
The front end meets this by counting pil_occ up by one, modulo 16, for each
occasion, which also keeps every new occasion within the window of 1 to 7 in
which the chain treats it as newer. If two occasions in a row carry the same
number, the first node east of the head sees word 0 of the second one where
it expects index 65. It raises GAP and drops all 65 words, no node east of it
receives them, and every node ends that occasion by timeout with the fallback
mask.

.. list-table:: Occasion framing
   :header-rows: 1
   :widths: 30 60

   * - Case
     - Outcome
   * - Beat with pil_sop
     - Starts a new occasion with this beat as beat 0, whether or not one is
       open.
   * - Beat with pil_sop before 2,048 beats of the open occasion (short
       occasion)
     - The partial occasion is dropped, CUT is raised and CUT_COUNT counts it.
       The new occasion runs normally. A partial occasion that the node
       skipped raises no event.
   * - Beat without pil_sop after the 2,048th, or before any pil_sop since
       reset (long occasion or stray)
     - The beat is ignored. STRAY is raised and STRAY_COUNT counts it.
   * - FIFO full when a beat of an open occasion arrives (overflow)
     - The beat is lost and the rest of the occasion is discarded up to the
       next pil_sop. An abort mark follows through the FIFO as soon as it has
       room, or travels on the next pil_sop beat if that comes first. At the
       mark the core drops the occasion, raises DROP and counts it in
       DROP_COUNT, or raises nothing if it skipped that occasion.
   * - FIFO full when a beat with pil_sop arrives
     - The new occasion is lost whole and its later beats are discarded. One
       abort mark follows as above, and if a mark is still owed for the
       occasion before it, that one mark covers both. At the mark the core
       raises DROP, and DROP_COUNT counts one, also for a mark that covers
       two occasions. The core takes occasion numbers only from first beats,
       so the occasion it records as its last is still the one whose first
       beat it took before. The lost occasion's statistics words therefore
       look newer and wait at this node until it takes its next first beat,
       or until the copied or the live ENABLE is 0. None of them leaves the
       node before then, so the tail returns no relay and every node that
       holds sums for the occasion ends it by timeout with the fallback mask.
   * - ENABLE = 0 when the core takes the first beat
     - The occasion is skipped. Its beats are discarded with no event, and the
       node is disabled for that occasion on the chain.

The pilot FIFO holds 16 beats. It fills only while the core holds ingress
back, which it does until the previous occasion's last estimate beat has been
taken. The next occasion runs if that beat is taken at most 31.5 core cycles
(28.7 ns) after the next occasion's first beat is sampled at the port, by which
time 15 of its beats have arrived. If the beat is taken later, the FIFO
overflows and the next occasion is dropped. The core takes a first beat in two
core cycles, so first beats may come on every rx_clk cycle. For example, runs
of up to 300 one-beat occasions on consecutive rx_clk cycles, each followed by
a full occasion, never put more than three words in the FIFO. These figures
were measured in RTL simulation over 20 phases of rx_clk against core_clk.

Strays are counted in the core domain, and strays on back-to-back rx_clk cycles
can be counted as fewer beats. Isolated strays are counted exactly.

AXI4-Lite
=========

.. list-table:: North edge, AXI4-Lite subordinate
   :header-rows: 1
   :widths: 18 8 8 56

   * - Port
     - Dir
     - Width
     - Description
   * - axi_awvalid
     - in
     - 1
     - Write address valid.
   * - axi_awready
     - out
     - 1
     - Write address ready.
   * - axi_awaddr
     - in
     - 12
     - Write byte address.
   * - axi_wvalid
     - in
     - 1
     - Write data valid.
   * - axi_wready
     - out
     - 1
     - Write data ready.
   * - axi_wdata
     - in
     - 32
     - Write data.
   * - axi_wstrb
     - in
     - 4
     - Byte strobes.
   * - axi_bvalid
     - out
     - 1
     - Write response valid.
   * - axi_bready
     - in
     - 1
     - Write response ready.
   * - axi_bresp
     - out
     - 2
     - OKAY (0) or SLVERR (2).
   * - axi_arvalid
     - in
     - 1
     - Read address valid.
   * - axi_arready
     - out
     - 1
     - Read address ready.
   * - axi_araddr
     - in
     - 12
     - Read byte address.
   * - axi_rvalid
     - out
     - 1
     - Read data valid.
   * - axi_rready
     - in
     - 1
     - Read data ready.
   * - axi_rdata
     - out
     - 32
     - Read data.
   * - axi_rresp
     - out
     - 2
     - OKAY (0) or SLVERR (2).
   * - axi_irq
     - out
     - 1
     - Interrupt, high while any enabled event bit is set.

The port has no protection signals and handles one transaction at a time. The
address and data of a write may arrive in either order, and the write starts
once both have. A register write uses the byte
strobes, and a byte whose strobe is 0 keeps its old value. Accesses to
unmapped offsets read 0, ignore the write, and respond OKAY. Writes to
read-only registers are ignored and respond OKAY.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 9 15 10 46 14

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:0] block identifier
     - 0x4348_4501
   * - 0x004
     - CTRL
     - RW
     - [0] ENABLE, [2:1] ROLE, [5:4] LAYERS (layer count - 1), [11:8] SEQ
     - 0x0000_0030
   * - 0x008
     - SCALE
     - RW
     - [6:0] FWD_SHIFT, [14:8] INV_SHIFT
     - 0x0000_007F
   * - 0x00C
     - ALPHA
     - RW
     - [15:0] threshold factor, unsigned, 8 fraction bits
     - 0x0000_0400
   * - 0x010
     - TIMEOUT
     - RW
     - [15:0] relay wait limit in core cycles
     - 0x0000_0190 (400)
   * - 0x014
     - FALLBACK_LO
     - RW, staged
     - [31:0] fallback mask bits 31:0
     - 0xFFFF_FFFF
   * - 0x018
     - FALLBACK_HI
     - RW
     - [31:0] fallback mask bits 63:32. A write commits both halves.
     - 0xFFFF_FFFF
   * - 0x020
     - STATUS
     - RO
     - [0] CORE_READY, [1] BUSY, [2] WEST_UP, [3] EAST_UP, [7:4] LAST_OCC
     - see below
   * - 0x024
     - EVENTS
     - W1C
     - [0] DONE, [1] DROP, [2] CUT, [3] STRAY, [4] TIMEOUT, [5] GAP
     - 0x0000_0000
   * - 0x028
     - IRQ_ENABLE
     - RW
     - [5:0] one enable per EVENTS bit
     - 0x0000_0000
   * - 0x030
     - DONE_COUNT
     - RO
     - [15:0] occasions read out
     - 0x0000_0000
   * - 0x034
     - DROP_COUNT
     - RO
     - [15:0] occasions dropped on FIFO overflow
     - 0x0000_0000
   * - 0x038
     - CUT_COUNT
     - RO
     - [15:0] occasions cut short
     - 0x0000_0000
   * - 0x03C
     - STRAY_COUNT
     - RO
     - [15:0] stray beats
     - 0x0000_0000
   * - 0x040
     - TIMEOUT_COUNT
     - RO
     - [15:0] relay timeouts
     - 0x0000_0000
   * - 0x800 to 0xFFF
     - PILOT
     - RW
     - Pilot table word a, low half at 0x800 + 8a, high half at 0x804 + 8a
     - not reset

Bits not listed read 0 and ignore writes.

CTRL
----

ENABLE lets the node take new occasions. ROLE is 0 for head, 1 for middle, 2 for
tail, and 3 behaves as middle. LAYERS + 1 is the layer count, which sets how
many layers are transformed, summed and read out. SEQ selects one of the 16
pilot sequences.

The core copies ENABLE, LAYERS, SEQ, SCALE, ALPHA, TIMEOUT and the committed
fallback mask into shadow registers when it takes an occasion's first beat,
also for an occasion that it then skips. A write to any of them during an
occasion therefore takes effect from the next occasion. The pilot table is not
shadowed. The live ENABLE acts on the chain as well, because a node lets the
words of a newer occasion wait only while both the copied and the live ENABLE
are 1 (see `Roles and forwarding`_).

ROLE acts on the chain directly and is not copied. It returns to 0 only when
the ctl and core domains are in reset together, so a reset of either domain
alone keeps the role, and a read of CTRL after a ctl reset alone returns the
kept ROLE with the other fields at their reset values. Software must change
ROLE only while the chain is idle.

SCALE
-----

Bit s of FWD_SHIFT (bit 0 for the first stage) shifts the output of forward stage
s right by one with rounding. INV_SHIFT does the same for the inverse
stages, bit 8 for the first. With the reset values the forward transform
divides by 128 and the inverse does not scale.

FALLBACK_LO and FALLBACK_HI
---------------------------

A write to FALLBACK_LO goes to a staging register. A write to FALLBACK_HI sets
the committed mask to {written value, staged low half}, so the core never sees
a half-updated mask. Reads of either register return the committed halves. The
staging register resets to 0xFFFF_FFFF, like the committed mask, so a write of
FALLBACK_HI alone keeps the committed low half.

STATUS
------

CORE_READY is high while the core domain is out of reset. BUSY is high while an
occasion is anywhere between its first beat and its last estimate beat, and
stays 0 for a skipped occasion. WEST_UP and EAST_UP show whether each link is
up as defined in `Link protocol`_. LAST_OCC is the occasion number of the last
occasion read out completely, 0 after a core reset. Every STATUS field is held
in the core domain, so a ctl reset alone changes none of them.

EVENTS, IRQ_ENABLE and counters
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 12 60

   * - Bit
     - Event
     - Raised when
   * - 0
     - DONE
     - The last estimate beat of an occasion is taken.
   * - 1
     - DROP
     - An occasion is dropped because the pilot FIFO overflowed.
   * - 2
     - CUT
     - An occasion is cut by an early pil_sop, or by an rx reset before its
       ingress has ended.
   * - 3
     - STRAY
     - A beat arrives with no occasion open.
   * - 4
     - TIMEOUT
     - The node applies the fallback mask after waiting TIMEOUT cycles.
   * - 5
     - GAP
     - A statistics word arrives with an index other than the expected one.

Each event sets its EVENTS bit, which stays set until a 1 is written to it.
axi_irq is registered and rises one ctl_clk cycle after a bit is set in both
EVENTS and IRQ_ENABLE. Every event but GAP has a counter, which adds 1 per event
and saturates at 0xFFFF. EVENTS, IRQ_ENABLE and the counters are in the ctl domain, cleared
only by a ctl reset. Events that the core raises while the ctl domain is in
reset are lost. A core reset can also lose the events of the first three
core_clk edges after core_rst_n falls, for example the DONE of a last estimate
beat taken at one of them.

Pilot table window
------------------

The pilot table holds 16 sequences of 512 QPSK symbols, 32 symbols in a 64-bit
word. Symbol r of sequence seq is in word seq * 16 + r / 32, bits 2(r mod 32)+1
to 2(r mod 32). The low bit of the pair gives the sign of I and the high bit
the sign of Q, with 0 for +1 and 1 for -1. All eight antennas use the same
sequence.

A write of a low half (0x800 + 8a) goes to a staging register in the ctl
domain. A write of a high half (0x804 + 8a) writes {high, staged low} to table
word a. The staging register is shared by all words, so a low half written for
one word and a high half written for another put that low half into the second
word. A read of either half reads word a from the table and returns that half.

A pilot write must have all four strobes set. Otherwise it responds SLVERR and
changes nothing. While the core domain is in reset, every pilot access responds
SLVERR, a write changes nothing (the staging register included), and a read
returns 0. The table has no reset, so software must write every word of a
sequence before enabling the node with it.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - Meeting
     - Outcome
   * - Correlator read and AXI access on the pilot table in one cycle
     - The correlator goes first. The AXI access waits for the next cycle with
       no correlator read, at most two cycles (the correlator never reads in
       three consecutive cycles), so only its response is later.
   * - AXI write to the sequence in use during an occasion
     - Each correlator read of a table word returns the old word or the new one.
       Reads that start after the write has reached the table return the new
       word, reads before it the old one, and for a read in flight the order is
       free. The correlator holds the word in use and the next one, so it
       reads ahead. It reads word j of the sequence (REs 32j to 32j+31) for
       antenna a at the occasion's start when a = 0 and j is 0 or 1, and
       otherwise in the cycles after it takes beat 256a + 16j - 17 of the
       occasion, the last beat of the word two before it. A write that has
       reached the table before that beat is taken is used by antenna a and
       every later antenna. While ingress is not held back, the correlator
       takes a beat 6.2 to 7.2 core cycles (5.7 to 6.6 ns) after the rx_clk
       edge that samples it at the port. Only the first four beats of an
       occasion take longer, beat 0 up to 11.2 core cycles (measured in RTL
       simulation of the workload over 10 phases of rx_clk against core_clk). For word 0 that beat lies 17 beats
       before the antenna's first beat, so a write that lands in the last 16
       beats of antenna a - 1 can miss antenna a. For example, a write of word
       0 that lands while the correlator takes beat 250 of the occasion is not
       used by antenna 1, which read its word 0 after beat 239, and is used
       from antenna 2 on. A write finished before the next occasion's first beat
       is used by that occasion throughout.
   * - AXI write to a sequence not in use
     - No effect on the occasion in progress.
   * - Engine, ingress and readout on one bank in one cycle
     - The engine goes first, ingress second, readout third. Ingress waits in a
       queue of three words a bank and readout waits for a free cycle. No word
       is lost and the outputs do not change, only their timing. The schedule
       never gives two of them the same address at once, because ingress writes
       an antenna region that the engine has not reached, readout reads one
       that the engine has finished, and the next occasion's ingress writes
       start only after the last estimate beat is taken.
   * - Two engine stages on one working buffer
     - Cannot happen, because the slot order never lets a stage read the memory
       that the previous slot is still writing.
   * - AXI write and read presented in the same cycle
     - The write goes first. The read returns the value after the write, also
       when both address one register.
   * - Write to CTRL (ROLE aside), SCALE, ALPHA, TIMEOUT or FALLBACK_HI during
       an occasion
     - The occasion keeps its shadow copy, and the next occasion takes the new
       value.
   * - Write of FALLBACK_LO without a later FALLBACK_HI
     - No effect on the committed mask or on reads. A later FALLBACK_HI commits
       the last staged low half.
   * - Occasion start between writes of FALLBACK_LO and FALLBACK_HI
     - The occasion takes the old committed mask.
   * - Write of 1 to an EVENTS bit in the ctl_clk cycle where the same event
       sets it
     - The event wins. The bit is set after the write, and the counter counts
       the event.
   * - Relay completed in the same cycle as the timeout expires
     - The order is free. Exactly one of the two masks is applied, and TIMEOUT
       is raised only if the fallback is.
   * - Short occasion (pil_sop before 2,048 beats)
     - The partial occasion is cut (CUT), and the new one runs.
   * - Long occasion (beats after the 2,048th without pil_sop)
     - The extra beats are strays (STRAY), and the occasion ends normally.
   * - Pilot FIFO overflow while the core holds ingress back
     - The occasion is dropped (DROP) and its number is missing on s_est_occ.
       If the core took its first beat, the node does not wait for it on the
       chain and passes its statistics words unchanged. If the first beat
       itself was lost, its words wait at the node, as given in the occasion
       framing table under `Pilot ingress`_.
   * - Statistics word of an occasion the node has not started
     - It waits while both the ENABLE copied at the node's last first beat and
       the live CTRL.ENABLE are 1, and passes unchanged otherwise. See `Roles
       and forwarding`_.

Resets in mid-transfer
======================

No port accepts a transfer while the logic behind it is in reset. Each reset
acts on its own domain as follows.

* A core reset discards the occasion in progress, with its sums, taps and
  estimates, and clears the chain buffers. The links go down at both
  neighbours. The ctl registers keep their values, apart from STATUS. Until it
  takes its next first beat the node passes every statistics word unchanged,
  apart from the index check, so the rest of an occasion whose first words
  reached it before the reset raises GAP and is dropped. Later occasions pass
  whole, and the other nodes finish them without timeout. The head is the
  exception, because an occasion whose pilots arrive while the head is in
  reset gets no statistics words, and every other node ends it with the
  fallback mask.
* A ctl reset returns every register but ROLE and STATUS to its reset value,
  clears EVENTS and the counters, and lowers axi_irq. The occasion in progress
  finishes with its shadow copy of the configuration. With ENABLE now 0, no new
  occasion starts until software sets it again, and the node keeps its role
  and forwards chain words meanwhile.
* An rx reset empties the pilot FIFO on both sides. An occasion whose ingress
  has not ended (its last LS word not yet passed on to the banks) is cut
  (CUT), unless the node skipped it. An occasion past ingress runs on through
  the chain, the inverse and readout. An occasion whose first beat was still
  waiting in the FIFO is lost without an event, and its beats that arrive
  after the reset are strays.

.. list-table:: Ports during and after each reset
   :header-rows: 1
   :widths: 14 40 40

   * - Port
     - While its domain is in reset
     - First cycles after the reset ends
   * - West and east chain (core reset)
     - w_link_up and e_link_up are low, no valid or credit pulses are driven,
       and arriving words are dropped. A word that the neighbour launched as
       the reset began lands in the 16 stretched cycles and is dropped.
     - link_up rises in the first cycle after the internal reset ends. Each
       receiver returns a full set of credits at least two cycles after it
       sees its link up, and words flow from then.
   * - West and east chain (neighbour's core reset)
     - The node sees peer_up low, holds its credit count toward that neighbour
       at 0, empties that receive buffer and drops arriving words. A word it
       was sending is kept queued.
     - As above, from the cycle the node sees peer_up high again.
   * - South readout (core reset)
     - s_est_valid goes low without a transfer, and the rest of that
       occasion's readout is lost, with no s_est_last.
     - s_est_valid stays low until the next occasion is read out, which starts
       with s_est_first.
   * - Pilot ingress (rx reset or core reset)
     - Beats are ignored. A core reset also resets the rx half of the FIFO.
     - A beat with pil_sop is taken from the first rx_clk cycle after the
       internal rx reset ends. Beats before it without pil_sop are strays.
   * - AXI4-Lite (ctl reset)
     - axi_awready, axi_wready and axi_arready are low, and axi_bvalid and
       axi_rvalid are low. A transaction under way is abandoned without a
       response, so the manager must be reset with ctl_rst_n.
     - The ready outputs rise in the first ctl_clk cycle after the internal
       reset ends, and an access presented then is taken.
   * - AXI4-Lite, pilot window (core reset)
     - Pilot accesses respond SLVERR. Register accesses proceed. A pilot access
       already under way as the core reset begins completes either normally
       or with SLVERR, and never hangs.
     - Pilot accesses proceed normally from the first cycle that STATUS shows
       CORE_READY.

Hand-off views
==============

The top level takes the block from its routed database. ``make views`` writes
the views into build/che_node/views, and ``make views_commit`` copies the LEF,
Liberty and SDC files into views/, where the sign-off compares every rebuild
with them. GDS, netlist and SPEF are handed over from the build folder and are
not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - che_node.lef
     - Abstract of the outline. Signal pins are on M4 at the west and east
       edges and on M5 at the north and south edges. VDD and VSS are the M9
       straps. M1 to M8 are obstructed over the whole outline, and M9 is free
       between the straps.
   * - che_node_ss.lib, che_node_tt.lib, che_node_ff.lib
     - Mode func at one corner, with the built clock trees and the extracted
       wires. Each input has setup and hold against the clock of its
       registers, each output a clock-to-output table, and core_clk, ctl_clk
       and rx_clk their least and greatest insertion delay. The tables carry
       neither OCV derate nor clock uncertainty, which the top applies. An
       output's capacitance is the block's own wire on that port, which the
       top adds to its load.
   * - che_node_func.sdc, che_node_shift.sdc
     - The constraints of each mode as the routed block resolves them: port
       budgets against named reference registers and exceptions on named
       cells, in ps and fF. They need no script beside them.

Some ports have no arc in the Liberty, because nothing is timed through them
in mode func: scan_clk, scan_mode and scan_en (held by case analysis),
scan_out (held at 0), axi_awaddr[1:0] and axi_araddr[1:0] (not decoded), and
axi_bresp[0] and axi_rresp[0] (constant). The reset ports have a setup arc
(recovery at the flops of its reset synchronizers) and no hold arc. No port path
passes a macro, so the 10% derate of the macros has nothing to act on in the
views.

``make check_views`` compares the LEF and each Liberty view with the routed
block, and ``make check_sdc_views`` reads the netlist, SPEF and SDC of each
mode in a plain OpenSTA session with the SS libraries and compares its worst
paths with the report stage.

Known limitations
=================

A timeout can leave a middle node or tail without its mark that the rest of
occasion X is to be dropped. This happens when some but not all of its sums of
X have left and, in the cycle of the timeout, the node takes a statistics word
of another occasion from its buffer, or the last word it took was of another
occasion. The next word of X then counts as a gap, because the node expects
word 0 of X. The rest of X is still dropped as the timeout rule requires, but
GAP is raised, although a timeout otherwise raises none. So a GAP that comes
with a TIMEOUT of the same occasion can come from this case and not from a
lost word.

A first beat lost to a full pilot FIFO costs every node the relay of that
occasion, as given in the occasion framing table under `Pilot ingress`_. It
takes a detector that holds the readout back for about a whole occasion
period, so that one occasion is dropped and the next first beat still finds
the FIFO full.
