=============
che_node plan
=============

che_node is one node of the uplink channel-estimation chain of our 64-antenna
massive-MIMO radio chip. Eight nodes are chained, each serving eight antennas.
A node takes one pilot occasion from its antennas, forms 32 least-squares (LS)
channel streams of 128 subcarriers, and transforms each stream to 128 delay
taps. The nodes then agree over the chain on which taps hold signal. Each node
zeroes the other taps, transforms back and hands 32 denoised per-subcarrier
estimates to the MIMO detector. The block is built in ASAP7 at 1.1 GHz as one
flat level. What is seen at its ports and registers is specified in
*che_node interfaces*, and the targets come from the implementation
requirements.

Occasion flow
=============

An occasion arrives as 2,048 beats on the pilot port, two resource elements
(REs) a beat and 512 REs per antenna, antenna after antenna. It passes through
five phases.

1. **Ingress.** Beats cross from rx_clk to core_clk in a 16-word asynchronous
   FIFO. The correlator multiplies each RE by the conjugate of its QPSK pilot
   and removes the length-4 Walsh cover of each layer. Every group of four REs
   gives one LS value per layer at one subcarrier, so an antenna gives four
   streams. The LS values are rounded to 16 bits and written to the tap banks,
   layer l to u_bank\ *l*.
2. **Forward transform.** The engine takes each stream through seven radix-2
   stages and writes its 128 taps back over the LS values. While the last stage
   writes, the power unit adds the squared taps 0 to 63 into 64 tap sums and
   taps 64 to 127 into one noise sum.
3. **Chain.** The node adds its sums to the words that come from the west and
   passes them east. The tail turns the totals into a threshold and a 64-bit
   tap mask and sends them west, and every node relays them.
4. **Inverse transform.** The engine zeroes every tap at 64 or above and every
   tap whose mask bit is 0, transforms back, and writes the estimates over the
   taps.
5. **Readout.** The estimates leave on the south port, four subcarriers a beat,
   antenna by antenna, then layer by layer.

CTRL.LAYERS sets the layer count (1 to 4). Only that many layers are summed and
read out, so unused cover codes add no noise to the sums. The next occasion's
LS writes start only after the last estimate beat has been taken, so no
estimate is overwritten before the detector has it. The 16-word FIFO buffers
the new occasion until then.

Arithmetic
==========

The reference model and the RTL agree bit for bit. All values are two's
complement, and we use two functions::

    rnd(x, k) = (x + 2^(k-1)) >>> k    for k >= 1 (ties toward +infinity)
    rnd(x, 0) = x
    sat16(x)  = min(max(x, -32767), 32767)

Saturation is symmetric, so sat16 never returns -32768.

Formats
-------

A complex sample is 32 bits, with I in bits 15:0 and Q in bits 31:16. A bank
word holds four samples, sample j in bits 32j+31 to 32j. Word a * 32 + w of
u_bank\ *l* holds samples 4w to 4w+3 of antenna a, layer l, so each antenna has
a 32-word region in every bank. Ingress writes the LS value of subcarrier k to
sample position k.

The engine works on stream pairs. Pair A is layers 0 and 1 of an antenna (banks
0 and 1), pair B layers 2 and 3 (banks 2 and 3). An engine word is 256 bits,
the odd layer in bits 255:128 and the even layer in bits 127:0. At a bank
address it is {bank 1 word, bank 0 word} for pair A and {bank 3 word, bank 2
word} for pair B. In a working buffer, pair A uses words 0 to 31 and pair B
words 32 to 63.

Correlation and covers
----------------------

RE r (0 to 511) of an antenna is y = yI + j yQ. Its pilot p = sI + j sQ
comes from table word SEQ * 16 + r / 32, bits 2(r mod 32)+1 and 2(r mod 32),
where a 0 bit means +1 and a 1 bit means -1 (low bit I, high bit Q). All eight
antennas use the same sequence. The correlator forms z = y conj(p) without
normalization::

    z_re = yI*sI + yQ*sQ
    z_im = yQ*sI - yI*sQ            (18 bits)

A pilot RE can carry -32768 in I or Q. With yI = yQ = -32768 and sI = sQ =
-1, z_re = 65536, which needs the 18th bit.

Subcarrier k uses REs 4k + m (m = 0 to 3), and layer l removes its Walsh cover
W_l[m] as given below.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 10

   * - Layer
     - m = 0
     - m = 1
     - m = 2
     - m = 3
   * - 0
     - +1
     - +1
     - +1
     - +1
   * - 1
     - +1
     - -1
     - +1
     - -1
   * - 2
     - +1
     - +1
     - -1
     - -1
   * - 3
     - +1
     - -1
     - -1
     - +1

LS rounding
-----------

The LS value of layer l is LS_l(k) = sum over m of W_l[m] z(4k+m). We store
sat16(rnd(LS_l(k), 3)) for I and Q separately.

The RTL adds the two REs of a beat first and then combines the two beats of a
subcarrier. At the corner above every z_re is 65536, so a beat's pair sum
reaches 2^17 and needs 19 bits, and LS_0 reaches 2^18 = 262,144 and needs 20
bits. It stores rnd(262144, 3) = 32,768, which sat16 clips to 32,767.

Transforms
----------

Both transforms have N = 128 and seven constant-geometry stages (s = 0 to 6),
so every stage uses the same addressing. The kernels are

* forward, frequency to delay: X(n) = sum over k of x(k) exp(+j 2 pi k n / 128),
* inverse, delay to frequency: x(k) = sum over n of X(n) exp(-j 2 pi k n / 128).

The sign matters. A path delayed by d taps has H(k) = exp(-j 2 pi k d / 128),
and only the positive forward kernel puts its peak at tap d. With the opposite
sign a delay of 5 lands at tap 123, which the noise sum takes and the inverse
throws away. Model and RTL would still agree with each other, so the testbench
checks the sign with a single path at a known delay.

The forward transform is decimation in frequency. Stage s computes, for each
butterfly i = 0 to 63::

    u = x[i],  v = x[i+64],  e = (i >> s) << s,  W = C[e] + j S[e]
    out[2i]   = sat16(rnd(u + v, sh))
    out[2i+1] = sat16(rnd((u - v) * W, 14 + sh))

with u + v and u - v 17 bits a component and the complex product formed in
full before rounding. sh is bit s of SCALE.FWD_SHIFT. Reading i and i+64 while
writing 2i and 2i+1 leaves the output bit-reversed, so after the last stage
address a holds tap n = rev7(a), where rev7 reverses 7 bits. For example, tap 5
(0000101) sits at address 80 (1010000), which is word 20, sample 0.

The inverse is the transposed schedule, decimation in time with the twiddle
before the butterfly. Before its first stage, every sample whose tap n =
rev7(address) is 64 or above, or whose mask bit n is 0, reads as 0. Taps 64 and
above are exactly the odd addresses. Stage s computes::

    u = x[2i],  v = x[2i+1],  e = (i >> (6-s)) << (6-s),  W = C[e] - j S[e]
    tr = rnd(vr*Wr - vi*Wi, 14),  ti = rnd(vr*Wi + vi*Wr, 14)   (no saturation)
    out[i]    = sat16(rnd(u + t, sh))
    out[i+64] = sat16(rnd(u - t, sh))

per component, with sh from bit s of SCALE.INV_SHIFT. Because t is not
saturated it can need 17 bits, and u + t and u - t 18 bits, before rnd and
sat16. The forward product rnd((u - v) * W, 14 + sh) can likewise exceed 16
bits before its sat16. The inverse reads bit-reversed and writes natural
order, so after its last stage address k holds subcarrier k.

Running the forward schedule a second time on bit-reversed taps would not give
the inverse (at N = 4 it yields out[1] = X0 + X1 - X2 - X3), which is why the
two directions use different schedules.

With the reset values (every forward stage shifts by one, no inverse stage
shifts) the forward transform divides by 128 and the round trip returns the
input scale.

Twiddles
--------

The twiddle ROM holds 64 entries in Q1.14::

    C[e] = round(16384 * cos(2 pi e / 128))
    S[e] = round(16384 * sin(2 pi e / 128))      e = 0 to 63

using Python's round() of the double. No entry lies on a tie, and C[0] = 16384.

Power sums
----------

During the last forward stage, sample j of written word w of a stream is tap
n = rev7(4w + j). For each stream whose layer is below the layer count, the
power unit adds I^2 + Q^2 (31 bits, unsigned) to tap sum n if n < 64 and to the
noise sum otherwise. The sums are 48 bits, cleared at an occasion's start, and
ready once the forward transform of antenna 7 has drained from the pipeline.

48 bits are enough. A squared tap is below 2^31. The noise sum of the whole
chain adds 64 taps of 32 streams in 8 nodes, 2^6 * 2^5 * 2^3 = 2^14 terms, so
it stays below 2^45. Every sum still adds modulo 2^48.

Threshold and mask
------------------

The tail takes noise as its outgoing word 0 (everything upstream plus its own
sum) and computes::

    T       = min((ALPHA * noise) >> 14, 2^48 - 1)
    mask[n] = 1 when tap sum n > T,    n = 0 to 63

ALPHA is unsigned with 8 fraction bits, and the other 6 bits of the shift
divide by the 64 noise taps, so T is ALPHA times the mean power of one noise
tap over the chain. With the reset value 0x0400 a tap must carry four times
the mean noise-tap power to be kept. A waiting node that gets no relay in time
uses the FALLBACK mask instead.

The 16 x 48 multiply does not fit one 909 ps cycle, so the tail spreads it
over four register stages. The first multiplies each byte of ALPHA by the four
12-bit slices of the noise sum, the second joins the two bytes of each slice,
the third joins the slices in pairs, and the fourth forms the whole product.
T is registered after that, so it is ready five cycles after word 0 has left
the tail's add register. The tail holds word 1 in its add register until
then, and the words behind it wait, so every tap sum meets the final T.

Engine schedule
===============

The engine processes both streams of a pair in lockstep, with LANES/2
butterfly lanes per stream, and both streams share one twiddle read. At LANES
= 4 it reads one 256-bit engine word (four samples of each stream) and writes
one every cycle, so one stage of one pair takes 32 cycles. We call that a slot.
Writes follow reads by the pipeline latency L, which is fixed at 14 cycles
(three for the memory read and eleven through the lane).

All seven macros are single-port. At LANES = 4 every slot reads one memory
and writes another, and for the first L cycles of a slot the previous slot is
still writing. A stage must therefore never read the memory that the slot
before it writes. Two working buffers cannot satisfy that at every stage
boundary, so the pair's own bank region, idle between its first and last
stage, serves as the third memory. The slots run A1, B1, A2, B2 and so on to
A7, B7, 14 slots (448 cycles) per antenna, and the next antenna follows with
no gap once its LS words are in.

.. list-table:: Memory sequence per stage (bank means the pair's region of the antenna)
   :header-rows: 1
   :widths: 10 20 20 20 20

   * - Stage
     - Pair A reads
     - Pair A writes
     - Pair B reads
     - Pair B writes
   * - 1
     - bank
     - u_work0
     - bank
     - u_work1
   * - 2
     - u_work0
     - bank
     - u_work1
     - u_work0
   * - 3
     - bank
     - u_work1
     - u_work0
     - bank
   * - 4
     - u_work1
     - u_work0
     - bank
     - u_work1
   * - 5
     - u_work0
     - bank
     - u_work1
     - bank
   * - 6
     - bank
     - u_work0
     - bank
     - u_work1
   * - 7
     - u_work0
     - bank
     - u_work1
     - bank

Reading down the slot order, no slot reads what the slot before it writes
(B1 reads the B banks while A1 writes u_work0, A2 reads u_work0 while B1 writes
u_work1, and so on). The engine never stalls for L, and it holds a bank for at
most one 32-cycle slot at a time. With layer count 1 or 2 the B slots keep
their time and make no access. With layer count 3, pair B runs and layer 3 is
left out of the sums and the readout.

Within a slot the word order depends on the direction.

.. list-table::
   :header-rows: 1
   :widths: 14 40 40

   * - Direction
     - Reads
     - Writes
   * - Forward
     - Cycle 2q reads word q and cycle 2q+1 reads word q+16 (q = 0 to 15),
       giving samples i and i+64.
     - Words 0 to 31 in order. Words 2q and 2q+1 follow the reads of q and
       q+16.
   * - Inverse
     - Words 0 to 31 in order, giving samples 2i and 2i+1.
     - Word v, then word v+16 (v = 0 to 15), after the reads of 2v and 2v+1.

Both directions use the same slot order and memory sequence. The inverse
applies the mask on its stage 1 reads.

An antenna's forward transform starts when its LS words are in all four banks
and the engine has finished the antenna before. The inverse of all antennas
starts once a mask has been applied, and readout of an antenna starts when its
last inverse write has landed. Readout takes the antennas in order, one bank
read a cycle through the arbiter, and keeps up to five reads in flight or
queued, which covers the three-cycle read latency so that a beat can leave
every cycle while the detector is ready.

An occasion that is cut or dropped in ingress may already have antennas in the
engine. We reset the engine for one cycle at the abort, so that none of the
aborted transform's late writes lands in a bank region that the next occasion
is filling, and LS words of the aborted occasion still queued at the banks are
written but not counted. The power sums are cleared with the next occasion's
first forward start rather than at its first beat, so taps of the aborted
occasion still in the power pipeline cannot reach the new sums.

The bank ports are shared by the engine, ingress and readout, with the engine
first, ingress second and readout third. Ingress delivers one word per bank
about every 18 core cycles (32 words per bank in an antenna's 573 cycles) and
waits in a queue of three words a bank, which covers a 32-cycle engine slot.
The pilot table is shared by the correlator and the AXI port, with the
correlator first. The correlator holds the word in use and the next one, and
reads a new word when one is used up, once per 32 REs or about every 36 core
cycles. At an occasion's start it reads words 0 and 1 two cycles apart. It
reads in two consecutive cycles when a first beat cuts an occasion just after
a word is used up, or comes three cycles after the first beat before it, and
never in three, so an AXI access waits at most two cycles. Because it
reads one word ahead, each word is read about 16 beats before its first RE is
needed, and word 0 of an antenna while the last 16 beats of the antenna before
it are still arriving. A write of word 0 that lands in that window is first
used by the antenna after next. The outcomes at the ports, with the exact read
bound, are listed in *che_node interfaces*, under "Where requests meet".

Chain protocol
==============

Statistics flow east as 64-bit words, the noise sum first and then the 64 tap
sums, and the relay flows west as three words (threshold, low and high mask
halves). Every word carries its occasion number and word index. The noise sum
goes first so that the tail can compute T while the tap sums are still
arriving. The word formats and the exact rules are in *che_node interfaces*,
under "Chain ports". Here we explain why they are as they are.

Each direction of a link is valid/credit, with an 8-word statistics buffer
and a 4-word relay buffer at the receiver. A hop is input register, add
register and output register, 3 cycles, and the node shifts its own sums out
in word order, so the add needs no 65-way select. The relay hop is the same
without the add.

Link-up is level-based. A node drives w_link_up and e_link_up while its core
is out of reset. While a link's two ends are not both up, the sender's credit
count is held at 0 and the receiver flushes. When both are up, the receiver
returns its full set of credits through two registers, so they land after the
peer has lifted its hold. An edge-detected scheme would leave both links of a
node that resets alone at zero credits for good. The link model below also
passes when the receiver pays from the first cycle it sees both ends up,
because the sender's peer_up register rises no later and the credit path has
two registers of its own. We keep the two registers as margin against a slower
peer_up path.

The internal core reset is held for 16 more cycles after its synchronized
release. A pulse shorter than a cycle would otherwise let the neighbour launch
a word just as link_up fell, which the node would accept after the reset and
credit a second time, leaving the neighbour with 9 credits for 8 entries. With
the link registers as built, a reset of one or two cycles breaks the credit
count and three or more is safe, so 16 leaves a wide margin.

Roles come from CTRL.ROLE, which acts on the chain directly and survives a
reset of either domain alone. The head sinks relay words and the tail sinks
statistics words, each returning credits, so neither end jams. The head's west
receiver and the tail's east receiver take and drop whatever arrives and
return a credit for each word, rather than being held down by the role,
because a receiver that a role change restarts would pay a second full set to
a neighbour whose link never went down.

A node whose sums for an occasion are ready adds them to that occasion's
words. A node that has the occasion in progress, or sees a newer one than it
has started, holds the words until its sums are ready. A disabled node
forwards everything with nothing added, so that one node held in ctl reset or
not yet enabled does not stall the other seven.

Whether the words of a newer occasion wait depends on two enables, and both
must be 1. One is the ENABLE that the node copied at the last first beat it
took, skipped occasions included, and the other is the live CTRL.ENABLE. A
skipped occasion also counts as the node's last occasion, so its own words
pass. The model check below found the hazard behind these rules. With the live
bit alone, and a skipped occasion not counted, a node that skipped occasion N
and was enabled while N's words passed held the rest of them for an occasion
it never starts, and the chain deadlocked. Once a skipped occasion counts as
the last one, either bit alone also passes the check. We keep both. The copy
keeps the rule safe even without that marking, and the live bit lets the words
of an occasion that the node never received (a lost first beat, or no pilots)
pass as soon as software or a ctl reset clears ENABLE, rather than at the
node's next first beat.

A reset in the middle of an occasion can lose words inside one node. The next
node downstream would then add its sums to the wrong taps with valid headers,
so every node checks the word index against its own count. After a gap it drops
the rest of that occasion, discards its unsent sums and raises GAP. The tail
returns a relay only after 65 words in order, and a relay is applied only when
its three words pass the node in order for the occasion the node waits for. A
node that waits longer than TIMEOUT applies the fallback mask and goes on, so a
broken occasion costs each node one fallback and never a stall.

A middle node follows the relay words, and applies the mask, as they move from
its relay buffer into its forward register, not as they arrive. A word moves
only when the one ahead of it is sent west, so the mask is applied once words
0 and 1 have gone west. In normal operation that costs nothing, because the
head sinks every relay word and no relay buffer fills. A west link that is down
or short of credits holds the mask back as well, though, and a hold longer
than TIMEOUT ends the occasion at that node with the fallback mask. The head
sinks relay words as they arrive and applies them then.

A timeout can come after some of the node's sums have left. The node then drops
the rest of that occasion's words as after a gap, but raises no GAP, because
otherwise the tail would build a relay from words that carry the node's sums in
some words only. A timeout before any sum has left discards the sums and lets
later words pass, since the node then adds nothing to that occasion. A node
also adds a sum only to the word of the same index and passes any other word
of that occasion unchanged. The indices can differ only when the node took an
occasion's first beat after some of its words had already passed it.

A reset of the head while an occasion's pilots arrive leaves that occasion
without statistics words, so every other node ends it by timeout. A node that
has started no occasion since its reset passes every word unchanged, so a
reset of a middle node or of the tail between two occasions' words costs no
timeout. Its index count starts again at 0, though, so a reset that falls
within one occasion's words drops the rest of them as a gap, and every node
falls back for that occasion.

The index check and the rule for newer occasions both rely on consecutive
occasions carrying different numbers, and the front end counts pil_occ up by
one per occasion. Two occasions in a row with the same number look to the
first node east of the head like one occasion of 130 words. It finds word 0 of
the second where it expects index 65, treats it as a gap and drops the whole
occasion, so every node falls back. We state the numbering as a requirement on
the pilot source rather than restart the index count at every word 0, because
a stray word 0 would then reopen an occasion that a gap had closed.

A first beat lost to a full pilot FIFO takes the occasion's number with it,
because the core learns numbers only from first beats. The drop that follows
sets the node's occasion state to none, as for a skipped occasion, but the
node's last occasion stays the one before. The lost occasion's words therefore
look newer and wait at the node until its next first beat, and every node ends
that occasion by timeout. We accept this, because it needs the detector to hold
the readout back for about a whole occasion period, which already costs the
occasion before it.

Protocol models
---------------

The chain protocol is checked with two Murphi models in model/murphi, run by
``make model`` outside CI. The script compiles each model with Rumur and
``-O2 -mcx16``, runs it on 4 threads with a limit of 300 s, and expects the
full models to pass and five variants, each with one fix removed, to fail.
The whole script takes about 80 s.

chain_link.m is the message model of a head, a middle node and a tail on two
links. Each node has its occasion phases (idle, in progress, sums ready and
waiting for the relay), the statistics decision (hold, add, pass, gap, drop
after a gap), the add and relay registers, the relay tracking of words 0, 1 and
2, and the tail's relay build. A newer occasion's words wait only while the
ENABLE copied at the last first beat and the live ENABLE are both set, and a
skipped occasion becomes the node's last one, as in the RTL. It has 3
statistics words per occasion, 3 relay words, a statistics buffer of 2 and a
relay buffer of 1, and 2 occasions with 2-bit numbers and a newer window of 1.
At most two faults happen per run, chosen from a core reset of any node, an
ingress abort at any node and an ENABLE toggle of the middle node. After the
last fault every state must reach a clean end, with all occasions ended and
every link empty and granted. The full model explores about 12 million states
in about 50 s.

link_cycle.m is one direction of one link, cycle by cycle, with the registers
of the RTL: the sender's credit count, credit input register and output
register, the receiver's input register, buffer with bypass, grant registers,
owed credits and credit output register, and at each node the link_up flop and
the registered peer_up. A reset of either node, at least STRETCH + 1 cycles
long, can start or end in any cycle. The buffer holds 2 words. It explores 140
states in under a second.

Both models check that no word reaches a full buffer and that no credit count
exceeds the buffer depth. link_cycle.m also checks that, once both ends are up,
every entry is exactly one of a credit, an owed credit or a word, so no credit
is lost or made. The message model also checks that a node never adds its sums
to a word twice or to a word of another index, that the tail builds a relay
only from words 0 to 2 of one occasion carrying the same set of contributions,
that a node applies only a mask of the occasion it waits for, that nothing
deadlocks, and that every occasion ends by its relay unless a reset or abort
touched it.

In writing the message model we took four decisions. Pilots reach every node in
the same step, and a busy node takes the first beat when it becomes idle, as on
the chip, where the first beat reaches every node thousands of cycles before
the first statistics word. A node that takes the first beat only after words of
that occasion have reached it would on the chip have overflowed its pilot FIFO,
so the model starts that occasion and drops it at once. A timeout may come at
any moment of the wait, but only for an occasion that a reset or abort touched.
Only the middle node is ever disabled, because a disabled tail still sinks
words and returns the relay, and a disabled head makes every occasion time out
without any fault in the chain.

The models leave out the following:

* 4-bit occasion numbers with a newer window of 7, so the wrap-around of the
  number is not exercised,
* 65 statistics words and buffers of 8 and 4 words,
* more than two faults per run, two nodes in reset at once, and a ctl reset
  as such (only its effect on ENABLE),
* in the message model, words and credits in flight (link_cycle.m covers
  them for one direction of one link with abstract words),
* the timing of the mask against the inverse and readout, and the tail's
  multiply latency and its hold on later words, which only the testbench
  covers,
* a first beat lost whole to a full pilot FIFO, so that the node never learns
  the occasion's number,
* role changes, since the message model has fixed roles and no link west of
  the head or east of the tail.

A first message model with words and credits in flight on all four channels was
stopped after 15 minutes and 100 million states with a single fault, and was
cut down to the one above. Three faults per run still grew past 24 million
states in 100 s, so the limit stays at two.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 12 44

   * - Clock
     - Frequency
     - Period
     - Setup uncertainty
     - Contents
   * - core_clk
     - 1.1 GHz
     - 909 ps
     - 25 ps
     - Engine, banks and all SRAMs, power unit, chain, readout, FIFO read side
   * - ctl_clk
     - 550 MHz
     - 1,818 ps
     - 50 ps
     - AXI4-Lite subordinate and register file
   * - rx_clk
     - 491.52 MHz
     - 2,034.5 ps
     - 60 ps
     - Pilot capture and FIFO write side
   * - scan_clk
     - 200 MHz
     - 5,000 ps
     - 150 ps
     - Every scan flop, in shift mode only

Hold uncertainty is 8 ps on every clock. ctl_clk is the chip generator's
divide-by-2 and arrives on its own port with its rising edges on core_clk
rising edges. Both are defined on their ports with aligned edges, so paths
between them are timed in both directions with no exception. The core finds
the ctl phase from a toggle register in the ctl domain and holds anything it
sends to ctl for two core cycles. Configuration is copied into core shadow
registers at each occasion's first beat, and pilot table accesses pass through
a request register pair.

rx_clk is asynchronous. Only the FIFO's 5-bit Gray pointers and single-bit
status (the stray toggle) cross, through two-flop synchronizers, and the core
reads FIFO words only behind the synchronized write pointer. The pointers are
bounded by set_max_delay -ignore_clock_latency of 400 ps with the hold check
removed, which also keeps their bit-to-bit skew within 400 ps. The FIFO words
are bounded by one core period the same way. Only the first flop of each
synchronizer is excluded from timing.

Resets
------

Each domain has an active-low reset port. It is asserted asynchronously,
released through a two-flop reset synchronizer, and then passed through two
retiming flops without reset, which drive the synchronous resets of the
domain. Without the retiming flops an asynchronous assertion would reach
ordinary data inputs inside their setup window. Every other flop has a
synchronous reset or none, because ASAP7 has no scan flop with an asynchronous
reset. The raw core_rst_n also feeds a reset synchronizer in the rx domain and
the raw rx_rst_n one in the core domain, so both halves of the FIFO enter reset
together however short the pulse. The FIFO's write half and the rx capture are
reset by either rx copy, and its read half and the core side of ingress by
either core copy.

The core reset, and the core copy of rx_rst_n, are held for 16 more core cycles
before release. Their second retiming flop is the stretch register itself, so
they still rise two edges after the port falls. For the core reset the stretch
lets chain words and credits in flight land while the node is in reset. For the
copy of rx_rst_n it makes a short pulse overlap the reset of the FIFO's write
half. That half enters reset up to two rx_clk edges (about 4 ns) after the raw
edge, while an unstretched core copy of a short pulse would already be released
four core_clk edges (about 3.6 ns) after it. The rx copy of core_rst_n needs no
stretch, because the core side of the same pulse is already stretched.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 12 70

   * - Domain
     - Effect
   * - core
     - Discards the occasion in progress and everything the node held for it,
       takes both link_up outputs low for at least 16 cycles, and resets the
       FIFO and the rx capture with it. The registers are kept, apart from
       STATUS, which the core domain holds.
   * - ctl
     - Returns every register but ROLE and STATUS to its reset value, so
       ENABLE is 0. The occasion in progress finishes with its shadowed
       configuration, and no new one starts until software enables the node
       again. Meanwhile the node keeps its role and forwards chain words
       unchanged.
   * - rx
     - Empties the FIFO on both sides and cuts an occasion whose ingress has
       not ended. An occasion past ingress runs on.

CTRL.ROLE returns to head only when the ctl and core domains are in reset
together. A ctl reset alone must not turn a middle node into a head, which
would block the nodes upstream of it, and a core reset alone keeps the role
too.

No port accepts a transfer while the logic behind it is in reset. The 64-bit
registers (pilot word, fallback mask) are staged and take effect on the write
of their upper half, and the core copies the fallback mask with the rest of
the configuration at an occasion's start.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 58

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - Functional clocks at every root, clock gates under their enables.
   * - shift
     - 1
     - 1
     - A clock mux at each functional root selects scan_clk, and every clock
       gate is open through its test enable.

There are 16 scan chains, stitched by location, with a lockup latch wherever a
chain passes from one clock tree to another and no chain ending on the first
flop of a synchronizer. Only the reset synchronizer flops are left out of scan.
Once the clock trees are built, each chain keeps its flops but is re-ordered,
so that neighbours hang on one leaf net of the tree wherever they can and on
one group driver otherwise (see `Hold budget`_).
Each scan_in reaches its chain through a port buffer, and each chain reaches
its scan_out through an AND with scan_mode, so that scan_out is 0 in func as
the RTL has it rather than the value of a flop that may have no reset.
At about 12,400 flops a chain holds about 775, and the longest chain may be at
most 5% longer than the shortest. Clock gates, clock muxes, synchronizers and
SRAMs sit behind wrappers (clock_gate, clock_mux, sync_2ff, reset_sync,
sram_pilot, sram_work, sram_bank).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 12 26 22

   * - Instance
     - Macro
     - Words x bits
     - Size (um)
     - Holds
     - Used by
   * - u_pilot
     - fakeram_256x64
     - 256 x 64
     - 16.72 x 42.0
     - 16 sequences of 512 QPSK symbols, 32 symbols a word
     - AXI writes and reads, correlator
   * - u_work0, u_work1
     - fakeram7_64x256
     - 64 x 256
     - 33.25 x 46.8
     - Both pairs of one antenna, 8 samples a word
     - Engine stages 1 to 7
   * - u_bank0 to u_bank3
     - fakeram_256x128
     - 256 x 128
     - 16.72 x 84.0
     - Layer l of all 8 antennas, 4 samples a word
     - Ingress, engine, readout

The macros have no write mask, so every access is a whole word. A read issued
in cycle c gives data in cycle c+3 (port registers, macro, read register), and
a write issued in cycle c can be read from cycle c+1. Each wrapper asserts
that no cycle carries both a read and a write. The Liberty views of the macros
are typical only, so timing through them carries a 10% derate and every figure
that rests on them is an estimate.

Floorplan and clocking
======================

The outline is a 3:2 rectangle, long west to east, fixed at RTL freeze from
the measured areas (see `Core area`_). The macros are placed from the data
flow. Every macro has its pins on one vertical edge in M4, on the west edge at
R0, so each is placed R0 or MY with its pin edge toward its logic and a
channel in front of it for its port registers and hold buffers.

::

    north   pil_* clocks   [u_pilot]   [u_work0 | u_work1]   axi_*
    west    w_*                                               e_*    east
    south   [u_bank0 | u_bank1]        s_*        [u_bank2 | u_bank3]

* The working buffers stand on the north edge in the middle, u_work0 MY and
  u_work1 R0, so their pin edges face each other across the engine.
* The banks stand on the south edge as two pairs, banks 0 and 1 at the west end
  and banks 2 and 3 at the east end. Banks 0 and 2 are MY and banks 1 and 3 R0,
  so the two banks of a pair face each other across one channel. The channel
  opens north toward the engine and holds both banks' port registers.
* The pilot table stands on the north edge west of the working buffers, clear
  of the west corner so the west pins keep their room, with the FIFO and
  ingress beside it near the pilot pins.
* The power unit and the chain logic sit in the middle, the readout between the
  bank pairs, and the AXI registers at the north-east.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 50 12

   * - Edge
     - Ports
     - Pins
   * - west
     - w_* (chain), above the bank pair
     - 134
   * - east
     - e_* (chain), above the bank pair
     - 134
   * - south
     - s_* (readout), between the bank pairs
     - 141
   * - north
     - pil_* west of the working buffers, axi_* east of them, clocks, resets
       and scan
     - 218

At about 212 um for north and south and 141 um for west and east, the pin
pitch is near 1 um on every edge, far coarser than the routing pitch.
Release 1.0 fixed the order and place of every pin, since a top places the
block by that footprint. The floorplan stage takes each signal pin's layer,
centre and size from a table of release 1.0's abstract
(flow/pin_positions.tsv) instead of letting the pin placer order the pins by
a placement of the netlist, which moved 463 pins after an RTL change.

The macros fit the planned outline of about 212 x 141 um as follows. A bank
pair with a 15 um channel is about 2 x 16.72 + 15 = 48 um wide and 84 um tall.
A north macro standing above a bank pair would leave only 141 - 84 - 46.8 =
10 um between them, so the north macros stay between the pairs in x. That
leaves 212 - 2 x 48 = 116 um for the pilot table and the working buffers, 83 um
of macros, and their channels.

Signal routing uses M1 to M7. The power grid has M1 and M2 rails, M5 and M6
straps, an M4 to M5 connection to the macros' M4 supply pins, and a mesh up to
M9, whose straps are the block's supply pins. Cells are LVT, with SLVT on at
most 28% of them.

Clock trees
-----------

In shift mode scan_clk reaches every flop through the three functional trees,
so those trees are built to one insertion delay. We budget the core tree at
290 ps and pad the ctl and rx trees to within 40 ps of it. Insertion of
scan_clk then stays within 290 + 40 = 330 ps plus the mux, under the 350 ps
limit. The 80 ps skew limit of scan_clk is split into 40 ps between trees and
40 ps within each tree, and the same split keeps the skew between core_clk and
ctl_clk sinks at crossing flops within 80 ps. A clock gate whose enable comes
from the other clock is a crossing too. Its latch samples the enable at the
gate's own clock pin, which sits a branch above its registers, and the skew
script holds those pairs to the same 80 ps on a row of their own.

Each tree is built in two parts. The tree builder on its own puts the clock
gates on a separate macro tree whose leaf nets spread over most of a quadrant,
which left the gates' clock pins 140 ps apart in run r05. A group driver is
therefore either a clock gate, copied until each copy drives at most 150
registers, or a buffer over at most 150 of the ungated registers. A group that
spans more than 60 um is halved again, since the widest groups of run r07
(84 to 132 um) had branches 20 to 40 ps slower than compact groups of the same
count. A top tree of fixed depth and fanout four, with each buffer at the
centroid of the group drivers below it, reaches every group driver through the
same number of buffers. The tree builder then builds only the branches below
the group drivers, and each group that arrives early gets small pad buffers
ahead of its driver, up to the upper quartile of its clock's group means.
Padding to the upper quartile rather than the median moves the core mean from
about 292 to 303 ps, over the 290 ps budget, but it narrows the window of late
arrivals over all three trees from 77.6 to 50.3 ps at placement in run r08.

The SRAM clock pins hang on the core tree about 40 ps ahead of their port
registers. The sizes follow in `Hold budget`_. Skew within a clock counts
every sink, the SRAM clock pins as well as flops and latches, and the port
registers of the pilot table and the working buffers sit early in the core
tree, so that offset alone put u_pilot 90 ps ahead of the latest register in
the tree stage's estimate. The tree stage therefore pads any SRAM clock that
lies more than 62 ps ahead of the latest register of any tree, which leaves
18 ps of the limit for the route, and hold repair then covers the inputs of a
macro whose offset has shrunk. scan_clk's skew spans all three trees, so once
the buffers are legalized the stage also takes pads off the ctl and rx roots
until neither tree's latest register comes later than 5 ps before the core
tree's. The ctl tree, padded to the core tree's mean, ends late against the
core clock gates, whose clock pins sit a gate and a leaf buffer ahead of
their registers. The routed gates' clock pins also came up to 28 ps earlier
than the stage's estimate in run r20, while the ctl registers moved less
than 3 ps. Pads therefore come off the ctl root while a clock-gate enable
pair is over 48 ps in the estimate, which leaves 32 ps of the limit for the
route, as long as the crossing flop pairs stay under 28 ps, since each pad
moves every ctl register about 20 ps.

Sizes and margins
=================

The design is one flat level. At about 50,000 cells and seven macros a flat run
fits the machine, and a partition would only add budgets and abstracts. Flat
timing is therefore the sign-off command's own timing, and no separate
flat-timing run is needed. The sizing parameter is LANES, 2 or 4, since the
pair schedule needs an even count. The engine RTL is written for LANES = 4
only, and any other value stops elaboration, because LANES = 2 needs another
operand and word-assembly schedule.

Throughput
----------

The requirement is one occasion every 9,216 core cycles at LANES = 4, and
about 16,400 at LANES = 2. We measure the time from an occasion's first pilot
beat to its last estimate beat, which must fit in that period so that the next
occasion's ingress is never held back for long.

* Engine time is 2 directions x 32 streams x 7 stages x 64 butterflies / LANES
  = 28,672 / LANES cycles, half of it forward and half inverse. That is 3,584
  cycles each way at LANES = 4 (448 per antenna) and 7,168 at LANES = 2 (896
  per antenna).
* Ingress lasts 2,048 beats / 491.52 MHz = 4,167 ns = 4,583 core cycles, and
  one antenna's beats take 573 cycles.
* The head's chain round trip is 65 words sent one a cycle, 7 hops of 3 cycles
  to the tail, the tail's five-cycle wait for T, 7 hops back and 3 relay
  words, about 65 + 21 + 10 + 21 + 3 = 120 cycles, which we round to 130 for
  the port registers at both ends.
* Readout of the last antenna (128 beats at four layers) and the pipeline take
  about 150 cycles. Readout of the other antennas overlaps the inverse.

At LANES = 4 an antenna's forward transform (448 cycles) is shorter than its
ingress (573), so all but the last antenna's forward is hidden under ingress.
At LANES = 2 the engine is the bottleneck from the first antenna on.

.. list-table:: Occasion time in core cycles
   :header-rows: 1
   :widths: 46 18 18

   * - Phase
     - LANES = 4
     - LANES = 2
   * - Ingress (forward of antennas 0 to 6 overlapped at 4)
     - 4,583
     - 573 (antenna 0)
   * - Forward not overlapped
     - 448 (antenna 7)
     - 7,168
   * - Chain round trip, head of eight
     - about 130
     - about 130
   * - Inverse
     - 3,584
     - 7,168
   * - Pipeline and last readout
     - about 150
     - about 150
   * - First pilot beat to last estimate beat
     - about 8,900
     - about 15,200
   * - Requirement
     - 9,216
     - about 16,400

The margin at LANES = 4 is about 316 cycles, 3.4%. The testbench run
+test=workload sends occasions every 4,118 rx_clk cycles (9,215.9 core cycles,
while 4,119 would be 9,218 and let a design over the limit pass), with the node
as head of eight, the detector always ready and the east neighbour answering
as seven nodes of 3 cycles a hop would. It checks that no occasion is dropped
and prints ``FIGURE occasion_cycles N``, the largest first-beat to last-beat
count over the run.

The timeout must fit in the same margin. A node that times out replaces the
chain round trip by TIMEOUT cycles of waiting, so its occasion takes about
8,809 + TIMEOUT cycles. Its readout may end at most 31.5 cycles after the next
occasion's first beat, which is as long as the pilot FIFO covers a held
readout (see *che_node interfaces*, section "Pilot ingress"). So 8,809 +
TIMEOUT must stay within 9,215.9 + 31.5, and TIMEOUT at or below 438 cycles at
LANES = 4. The reset value of 400 fits. We measured these figures in RTL
simulation, with the node as head, occasions every 4,118 rx_clk cycles and no
relay ever returned. An occasion that timed out took 8,807.9 to 8,808.9 +
TIMEOUT cycles. TIMEOUT 438 dropped none of 60 occasions over ten start
phases, 439 dropped one or two occasions of six at every phase, and 440
dropped every other occasion.

Core area
---------

The macro areas come from their LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 22 20 10 18

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 4
     - 4 x 1,404.5 = 5,617.9
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 2
     - 2 x 1,556.1 = 3,112.2
   * - fakeram_256x64
     - 16.72 x 42.0
     - 1
     - 702.2
   * - Total
     -
     - 7
     - 9,432.4

Our unit-by-unit estimate at LANES = 4 is about 41,000 cells, of which about
12,400 are flops.

.. list-table:: Cell estimate at LANES = 4
   :header-rows: 1
   :widths: 50 14 14

   * - Unit
     - Cells
     - Flops
   * - Butterfly lanes, 16 pipelined 16 x 16 multipliers
     - 11,000
     - 1,500
   * - Twiddle ROM (two reads), engine control
     - 2,500
     - 300
   * - Macro port registers and muxes
     - 4,000
     - 2,000
   * - Power unit, 16 squarers and 65 sums of 48 bits
     - 8,000
     - 3,200
   * - Chain, buffers, hop registers, tail threshold
     - 3,500
     - 1,300
   * - Ingress, FIFO, correlator, LS words, bank queues
     - 4,500
     - 3,200
   * - AXI registers, bridge, readout, resets
     - 2,500
     - 900
   * - Buffering, about 15%
     - 5,000
     -
   * - Total
     - about 41,000
     - about 12,400

The scan flop (SDFHx1, 0.36 um2) gives 12,400 x 0.36 = 4,460 um2, and the
other 29,000 cells at about 0.09 um2 give 2,610 um2. With tap cells that is
about 7,300 um2 of standard cells. At a utilization of 56% (cells, taps and
macros over the core, as placed before the clock tree and hold repair) the
core is (9,432 + 7,300) / 0.56 = 29,900 um2, about 212 x 141 um at 3:2. If
the first synthesis brings the count to the 50,000 cells of the requirements,
scaling the cell area by 50/41 gives (9,432 + 8,900) / 0.56 = 32,700 um2, about
221 x 148 um. The placed design is held to 56% within one point.

The estimate is below the 50,000 cells of the requirements. The first
synthesis counts the cells, LANES is set to come nearest 50,000, and if the
count is still off, the planned size is corrected, without padding or cutting
function.

The first synthesis (run r01) counted 114,259 cells, about 2.3 times the
estimate. LANES stays at 4, because LANES = 2 would take about 15,200 cycles
an occasion against the 9,216 of the requirements, and because the RTL builds
the pair schedule for two lanes a stream only. Most of the difference lies in
three units: the power unit (16 squarers, pipelined for 909 ps, and 65 sums
kept as 16-bit chunks with held carries), the four lanes (each complex
multiply split into byte products over several stages) and the macro port,
queue and FIFO registers, which the estimate counted at about half their
number. The planned size is therefore corrected to the measured one below.

.. list-table:: Measured areas for the outline (run r04, at RTL freeze)
   :header-rows: 1
   :widths: 40 40

   * - Figure
     - Value
   * - Cell count after synthesis, LANES = 4
     - 111,963 (20,215 flops, 71 clock gates)
   * - Standard-cell area after synthesis
     - 14,971 um2
   * - Standard-cell area with scan flops
     - 16,652 um2
   * - Macro area
     - 9,432 um2
   * - Tap cells
     - 241 um2
   * - Core outline at 56%, 3:2
     - 265.572 x 177.120 um (47,038 um2), die 267.732 x 179.280 um

The core is (16,652 + 241 + 9,432) / 0.56 = 47,009 um2, rounded up to whole
rows and sites. The floorplan script derives the outline from the synthesized
area in the same way, so the figures above are what it produced at RTL
freeze, and the outline is fixed to them from here on.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers, so the
clock insertion delay does not come out of them. What is left inside the block
for the path between pin and port register is the period, less the outside
budget, the setup uncertainty and the spread of the port registers' clock
arrivals around the mean, which we plan at 30 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 26

   * - Interface
     - Period (ps)
     - Outside (ps)
     - Uncertainty (ps)
     - Left inside (ps)
   * - west, east
     - 909
     - 360
     - 25
     - 909 - 360 - 25 - 30 = 494
   * - south
     - 909
     - 450
     - 25
     - 909 - 450 - 25 - 30 = 404
   * - pilot
     - 2,034.5
     - 815
     - 60
     - 2,034.5 - 815 - 60 - 30 = 1,130
   * - AXI
     - 1,818
     - 820
     - 50
     - 1,818 - 820 - 50 - 30 = 918

About 400 ps on the south port and 490 ps on the chain ports must still cover a
register's clock-to-output or setup and 5% OCV, so the port registers stand
next to their pins. For hold, an input changes no earlier than the mean clock
arrival at its register, so it needs only the register's hold time, the 8 ps
uncertainty and its own spread from the mean, not the tree's insertion delay.
An input then needs the register's hold time plus at most 8 + 30 = 38 ps, where
about 310 ps would be needed if the 290 ps tree counted. The roughly 270 port
inputs are therefore counted in the class "other" below, and the hold report on
the routed database must confirm that they fit in it.

Hold budget
-----------

Hold repair must stay under 8% of the standard-cell area in every mode and
corner. We share it out by class.

.. list-table::
   :header-rows: 1
   :widths: 20 12 16 46

   * - Class
     - Share
     - Area at 7,300 um2
     - What it covers
   * - SRAM pins
     - 2%
     - 146 um2
     - 1,154 macro inputs (4 x 138, 2 x 264, 74)
   * - scan shift
     - 3%
     - 219 um2
     - Shift paths between flops, most of them across macros
   * - core-ctl
     - 1.5%
     - 110 um2
     - Register paths between the two synchronous domains
   * - other
     - 1.5%
     - 110 um2
     - Port inputs and the rest
   * - Total
     - 8%
     - 584 um2
     -

The shares add up to the limit itself, so a class that stays under its share
keeps the total under the limit. The hold report on the routed database gives
the repair area and share by mode, corner and class against these figures. It
passes only when the total is under 8% in every mode and corner, and fails on
a hold cell that it cannot classify or a mode or corner that it cannot read. A
class over its share is marked "over budget" in the report and explained in
the run record, but does not fail it, since the shares are our own plan and
the limit is the specification's.

The scan share depends on the chain order. In shift, data moves from flop to
flop within one clock-to-output (about 28 ps at FF), so any clock skew between
neighbours comes straight off the hold slack, and so does the 5% OCV derate on
the part of their clock paths that is not shared. Two neighbours on one leaf
net share the whole path, and those in different groups share only the top
tree, whose derate alone takes about 13 ps. The chains are therefore ordered
by leaf after the tree is built. Ordering them by clock arrival alone, latest
first, does not help, because neighbours then sit in different groups with
nothing but the top tree in common.

The SRAM share works only because the macro clock pins are early. Every macro
input has a 50 ps hold window, 55 ps with the 10% derate, plus 8 ps of
uncertainty. A port register whose clock arrives 40 ps after the macro's
already covers most of that with its clock offset and clock-to-output, so few
pins need a buffer. Without the offset, each of the 1,154 inputs would need
about 45 ps of delay cells, and with the scan shift repair that came to about
7.9% of the cell area before any core-ctl path was counted.

The offset costs little elsewhere. Writes into a macro still have 909 - 40 -
55 - 25 = 789 ps for the register's clock-to-output and the wire. Read data
leaves the macro 218 ps after its clock (196 ps derated early), so against a
capture register 40 ps later it keeps about 140 ps of hold margin, and for
setup it has 909 + 40 - 240 - 25 = 684 ps less the register's setup time.
These figures rest on the typical-only macro models and are estimates. Where
the skew limit pads an SRAM clock (see `Clock trees`_), its offset shrinks and its
inputs take more delay cells, which the 2% share still covers.

IR drop
-------

The static drop limit is 3% of each rail. The chip's grid above the block and
the block's own grid lie in series, so their drops add. We give the block 1.5%
and the chip grid the other 1.5%, measured from the block's supply pins on M9.
The analysis takes each fakeram_256x128 and fakeram7_64x256 at 3.0 mW and the
fakeram_256x64 at 1.5 mW, 19.5 mW of macros in all, which are estimates.
