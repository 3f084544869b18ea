Cancan-SDE interface
====================

``cancan_sde`` takes 4-bit soft bins from the flash read path on ``in_*``,
keeps three wordlines in line buffers and sends three LLRs for every cell to
the LDPC decoder on ``out_*``. Tables are loaded over an AHB-Lite slave on
``hclk``. Everything else runs on ``clk``.

This page is the contract that the testbench and the reference model are
written from. The plan (the specification's design document) explains how the
block meets it. Release 1.1 adds LLR scaling through the LLRCFG register.
What holds only from release 1.1 is marked so, and release 1.0 behaves
everywhere else as written here.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``in_tdata``
     - in
     - 64
     - clk
     - 16 bins, cell *i* of the beat at bits 4i+3:4i, cell 0 the lowest bitline
   * - ``in_tuser``
     - in
     - 4
     - clk
     - [0] first wordline of a run, [1] last wordline of a run, [3:2] prior set
   * - ``in_tlast``
     - in
     - 1
     - clk
     - beat 255 of a segment
   * - ``in_tvalid``
     - in
     - 1
     - clk
     - beat offered
   * - ``in_tready``
     - out
     - 1
     - clk
     - beat accepted on an edge where both are 1
   * - ``out_tdata``
     - out
     - 36
     - clk
     - three cells, cell *k* at bits 12k+11:12k
   * - ``out_tuser``
     - out
     - 3
     - clk
     - bit *k* set when cell *k* is valid
   * - ``out_tlast``
     - out
     - 1
     - clk
     - the transfer that carries cell 4095 of a segment
   * - ``out_tvalid``
     - out
     - 1
     - clk
     - transfer offered
   * - ``out_tready``
     - in
     - 1
     - clk
     - decoder ready
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     -
     - fabric reset, active low, asynchronous assertion
   * - ``hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``haddr``
     - in
     - 13
     - hclk
     - byte address within the block's 8 KB window
   * - ``htrans``
     - in
     - 2
     - hclk
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``hwrite``
     - in
     - 1
     - hclk
     - write when 1
   * - ``hsize``
     - in
     - 3
     - hclk
     - only 3'b010 (word) is accepted
   * - ``hburst``
     - in
     - 3
     - hclk
     - not used: every beat is decoded on its own
   * - ``hprot``
     - in
     - 4
     - hclk
     - not used
   * - ``hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``hready``
     - in
     - 1
     - hclk
     - bus ready (previous data phase ended)
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - this slave's data phase ends
   * - ``hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - ``hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, 0 in the RTL until the chains are stitched

In functional use ``scan_en`` and ``scan_mode`` are 0. Outputs that carry no
transfer are driven to 0: ``out_tdata``, ``out_tuser`` and ``out_tlast`` are 0
while ``out_tvalid`` is 0, the 12 bits of an invalid cell are 0, and
``hrdata`` is 0 except in the last cycle of a read data phase that ends OKAY.

Input stream
------------

A segment is 4,096 cells of one wordline, sent as 256 beats of 16 cells, beat 0
first. Cell *c* of the segment is cell ``c mod 16`` of beat ``c / 16``.
Segments of consecutive wordlines form a run. The first segment of a run has
``in_tuser[0]`` set on its beat 0, and the last has ``in_tuser[1]`` set on its
beat 0. A segment with both bits set is a run of one wordline. ``in_tuser[3:2]``
selects the segment's prior set. All four user bits are sampled on beat 0 of a
segment only. Bits 1 to 3 are ignored on every other beat, so flags that
change in mid-segment have no effect.

``in_tuser[0]`` may be 1 only on beat 0 of a run's first segment. The engine
counts beats itself. ``in_tlast`` must be 1 on beat 255 and on no other beat.

Decoding
--------

For each victim cell *c* of wordline *w* the engine reads five bins: its own
bin *v*, the left bin *L* (cell *c*-1), the right bin *R* (cell *c*+1), the
above bin *A* (cell *c* of wordline *w*+1, the next segment of the run) and the
below bin *B* (cell *c* of wordline *w*-1, the previous segment of the run).
A neighbor that does not exist is read as bin 0: *L* of cell 0, *R* of cell
4095, *B* of the first wordline of a run and *A* of its last wordline.

With the tables below, the LLRs of the cell are computed as follows.

1. Bitline class ``k = BL[16*L + R]`` (0 to 3).
2. Upper penalties ``Nu[u] = UP[A][u]`` and lower penalties
   ``Nl[l] = LO[B][l]`` for classes *u*, *l* in 0 to 3.
3. Likelihood row ``r = 4*v + k``.
4. For each state *s* (0 to 7) and each (*u*, *l*):
   ``m = P[r][s][u][l] + Nu[u] + Nl[l] + PR[p][s]``, saturated at 63,
   where *p* is the segment's prior set.
5. ``M[s]`` is the minimum of *m* over the 16 pairs (*u*, *l*).
6. For page bit *b*, the difference ``d = min(M[s] : bit b of s is 1) -
   min(M[s] : bit b of s is 0)`` lies in -63 to +63. Bit *b* of *s* is page
   bit *b* of state *s* in the Gray map table below, not a binary digit of
   *s*.
7. ``LLR_b = sign(d) * min(7, |d| >> shift)``, where *shift* is
   ``LLRCFG[1:0]``, sent as 4-bit two's complement. A positive LLR favors 0.

Release 1.0 has no LLRCFG and behaves as shift 0, which saturates the
difference to -7 to +7. With shift 0 every LLR of release 1.1 equals release
1.0's bit for bit. The magnitude is shifted, not the two's complement value,
so the scale is symmetric about zero. For example, d = -13 gives -7 at shift 0
(saturated), -6 at shift 1 (13 >> 1 = 6), -3 at shift 2 (13 >> 2 = 3) and -1
at shift 3, and d = +13 gives the same magnitudes with a positive sign. An
arithmetic shift of the two's complement value would give -7 at shift 1 and
is wrong. The shift is applied in the existing LLR stage, so the latency is
the same at every shift.

The page bits of each state are fixed (Gray map):

.. list-table::
   :header-rows: 1

   * - state
     - 0 (erased)
     - 1 (A)
     - 2 (B)
     - 3 (C)
     - 4 (D)
     - 5 (E)
     - 6 (F)
     - 7 (G)
   * - lower
     - 1
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
     - 1
   * - middle
     - 1
     - 1
     - 0
     - 0
     - 1
     - 1
     - 0
     - 0
   * - upper
     - 1
     - 1
     - 1
     - 0
     - 0
     - 0
     - 0
     - 1

Output stream
-------------

Cells leave in bitline order, segment by segment, in the order in which the
victims were stored. Each transfer carries one to three consecutive cells of
one segment, in the lowest lanes: ``out_tuser`` is ``3'b001``, ``3'b011`` or
``3'b111``. Cell *k* of the transfer sits at bits 12k+11:12k, with the upper
page LLR at 12k+11:12k+8, the middle at 12k+7:12k+4 and the lower at 12k+3:12k.
``out_tlast`` is 1 on the transfer that carries cell 4095. A transfer never
holds cells of two segments.

With the flash side always valid and ``out_tready`` always 1, cells are
grouped as (0, 1, 2), (3, 4, 5) and so on, and the last transfer of a segment
holds cell 4095 alone, so a segment takes 1,366 transfers. When an above beat
is late, the engine sends the cells that it can decode as a shorter transfer,
so group boundaries move. The testbench must compare cells, not transfers.

``out_tvalid`` never falls without a transfer, and the data of an offered
transfer does not change until it is taken (AXI4-Stream rules). The decoder may
hold ``out_tready`` low until it sees ``out_tvalid``.

Performance:

- With the flash side always valid and ``out_tready`` 1, passes follow each
  other without a gap: one cell a lane a cycle, 4,096 cells in 1,366 cycles.
- From the edge on which an above beat is accepted to the first cycle in which
  the LLRs of any victim cell under it are valid at ``out_*`` takes at most 18
  cycles while ``out_tready`` is 1.
- The first segment of a run is accepted at one beat a cycle, except after
  a run of one wordline, where beats 0 and 1 are taken at once and the rest
  once the flush pass before that run has ended.

The block can also be built with ``LANES = 2``. The ports keep their widths,
and lane 2's bits (``out_tdata[35:24]`` and ``out_tuser[2]``) stay 0. Cells
then leave in groups of two, so a segment takes 2,048 transfers with the
flash side always valid and ``out_tready`` 1, passes still follow each other
without a gap, and the latency limit above still applies.

Runs and passes
---------------

A run is decoded wordline by wordline. A wordline is decoded in a pass while
the wordline above it streams in, so most beats are accepted at the rate at
which the victim's cells are decoded, about one beat in 5.3 cycles.

- The first segment of a run is only stored.
- Each following segment is the above neighbor of the one before it, which is
  decoded while it streams in.
- After the segment flagged last has been stored and used as the above
  neighbor, a flush pass decodes it with no wordline above.
- A run of one wordline is decoded in a flush pass as soon as it is stored,
  with no wordline above or below.
- The first segment of the next run may stream in during a flush pass, at up
  to one beat a cycle. Its own pass starts when the flush pass ends.

The engine is idle when the enable bit is clear and no wordline is held, being
decoded or in the output path. Enable gates only the start of a run. While it
is clear, an open run goes on accepting beats, and a stored run finishes its
passes, including the flush pass. When no run is open, ``in_tready`` stays low
until enable is set.

Malformed input
---------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``in_tlast`` on a beat other than 255, or missing on beat 255
     - ``STATUS.err_frame`` is set. The segment still ends after 256 beats by
       the engine's count. The run is then closed as if that segment had been
       flagged last, and the engine discards beats until one arrives with
       ``in_tuser[0]`` set.
   * - ``in_tuser[0]`` on a beat other than beat 0 of a segment
     - the same as a ``in_tlast`` error; the beat is taken as data
   * - segment flagged first while a run is open
     - ``STATUS.err_first`` is set. The open run is closed with a flush pass as
       if its last segment had been flagged last. The new segment starts a run,
       also while enable is clear.
   * - beat without ``in_tuser[0]`` while no run is open
     - discarded (see below); from release 2.2 ``STATUS.err_drop`` is set
   * - flags change in mid-segment
     - bits 1 to 3 are ignored; ``in_tuser[0]`` is a framing error as above

A run is open from beat 0 of its first segment to the last beat of the
segment that closes it. While no run is open, which includes the time after a
reset of ``clk``'s domain and after a framing error, the engine discards beats
until a beat arrives with ``in_tuser[0]`` set. That beat is beat 0 of the
first segment of a new run. ``in_tready`` is then 1 while enable is set and
the input register has a free slot, so it falls while a new run's first
beats wait for a buffer: for a few cycles after a longer run, and for up to
a pass when the run before was a run of one wordline.

Up to release 2.1 discarded beats set no error bit. From release 2.2,
``STATUS.err_drop`` is set at every ``clk`` edge at which the input stage
takes a beat and discards it, that is with ``in_tvalid`` and ``in_tready``
high, no run open and ``in_tuser[0]`` low. The flag is set at that same edge,
so a STATUS read whose access executes at the next edge or later returns it.
Beats are discarded exactly as before. A kept beat, a cycle with
``in_tready`` low and any cycle in reset set nothing. Firmware that waits
for a run's LLRs can read the flag to tell beats that were lost from a flash
side that sent nothing.

``err_frame`` and ``err_first`` are set as ``err_drop`` is, at the ``clk`` edge
that takes the beat causing them. That beat is the early ``in_tlast``, beat
255 without ``in_tlast``, the beat with a stray ``in_tuser[0]``, or beat 0 of
the new first segment.

Registers
---------

All registers and tables sit in the core domain. Every access is a 32-bit
word (``hsize`` 3'b010) at a word-aligned address. Addresses not listed, any
other size and a misaligned address get an ERROR response and change nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x000
     - CTRL
     - read, write
     - [0] enable, [5:4] lane whose likelihood table a read returns; other bits
       read 0. [5:4] reads back as written. Reset value 0.
   * - 0x004
     - STATUS
     - read, write 1 to clear bits 8 to 10
     - [0] idle, [1] run open, [8] err_frame, [9] err_first, [10] err_drop
       (from release 2.2; 0 in earlier releases); other bits read 0. The
       error bits are cleared by ``rst_n`` and kept through ``hresetn``.
   * - 0x008
     - LLRCFG (from release 1.1)
     - read, write when idle
     - [1:0] shift of the LLR magnitude (see Decoding); other bits read 0.
       Reset value 0.
   * - 0x100 to 0x11C
     - UP
     - read, write when idle
     - upper-neighbor penalties: word *i* holds bins 2i and 2i+1,
       ``UP[a][u]`` at bits 16*(a mod 2)+4u+3 : 16*(a mod 2)+4u
   * - 0x120 to 0x13C
     - LO
     - read, write when idle
     - lower-neighbor penalties, laid out as UP
   * - 0x140 to 0x17C
     - BL
     - read, write when idle
     - bitline classes: entry *j* = 16*L + R in word j/16 at bits
       2*(j mod 16)+1 : 2*(j mod 16)
   * - 0x180 to 0x1FC
     - PR
     - read, write when idle
     - state priors: ``PR[p][s]`` in word 8p+s at bits 5:0; bits 31:6 read 0
   * - 0x1000 to 0x1FFC
     - LT
     - read and write when idle
     - likelihood table, row *r* (0 to 63) and word *i* (0 to 15) at
       0x1000 + 64r + 4i

Likelihood rows. Row *r* holds 128 penalties. Words 0 to 7 hold states 0 to
3 and words 8 to 15 states 4 to 7. Penalty ``P[r][s][u][l]`` has index
``j = 16*(s mod 4) + 4u + l`` within its half and sits in word
``8*(s div 4) + j div 8`` at bits ``4*(j mod 8)+3 : 4*(j mod 8)``.

A likelihood-table write is collected in a 256-bit staging register in each
lane. Words 0 to 6 and 8 to 14 only fill the staging register at slot
``i mod 8``. A write to word 7 writes the staging register, with word 7 in
slot 7, to the row's lower half in every lane at once, and a write to word 15
does the same for the upper half. Software must write the eight words of a
half with word 7 (or 15) last. A reset of ``clk``'s domain leaves the
staging register unknown, so a half that was begun before the reset must be
written again from its first word. A read returns the word from the lane that
``CTRL[5:4]`` selects, straight from its SRAM. Lane numbers from 3 upward (and
from 2 upward with two lanes) read as lane 0.

UP, LO, BL and PR may be read at any time. Their contents, and the likelihood
tables, are not cleared by any reset. After power-up they are unknown until
written.

LLRCFG (from release 1.1) may be read at any time and written only while
the engine is idle, as the tables. No cell is in flight when the shift
changes, so every cell of a run is decoded with one shift. Each lane holds
its own copy of the shift, loaded on every clock, which cannot be seen at
the ports. In release 1.0 the word 0x008 is not mapped and gets ERROR. The
words from 0x00C to 0x0FC are not mapped in either release.

Access outcomes
---------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write to UP, LO, BL, PR or LT while not idle
     - ERROR, nothing changes
   * - write to LLRCFG while idle (from release 1.1)
     - OKAY, bits 1:0 are taken
   * - write to LLRCFG while not idle (from release 1.1)
     - ERROR, LLRCFG keeps its value
   * - read of LLRCFG (from release 1.1)
     - OKAY whether idle or busy, bits 31:2 are 0
   * - access to 0x00C or another word from 0x00C to 0x0FC
     - ERROR, nothing changes (in release 1.0 also at 0x008)
   * - read of LT while not idle
     - ERROR, the SRAMs are not touched
   * - write to CTRL that sets enable, then a table or LLRCFG write
     - The accesses cross one at a time in bus order, so the second write
       sees enable set and gets ERROR.
   * - table write while enable is clear and the flash side offers a beat
     - No run can start while enable is clear, so the write succeeds.
   * - write to CTRL while busy
     - always allowed; clearing enable takes effect as described under Runs and
       passes
   * - write 1 to STATUS bit 8, 9 or (from release 2.2) 10 in the cycle in
       which the engine sets it
     - the bit is set (the new error wins)
   * - STATUS read while a beat is discarded (from release 2.2)
     - The read word is loaded when the access executes and then held while
       it crosses to ``hclk``. A discard at a later edge sets ``err_drop``
       but does not change the word that this read returns.
   * - any access while ``clk``'s domain is in reset
     - ERROR, nothing changes
   * - access that crosses when ``rst_n`` falls, or whose address phase is
       accepted at the first or second ``hclk`` edge after the fall (from
       release 3.1)
     - ERROR, unless its OKAY cycle begins at the first ``hclk`` edge after
       the fall (the second when ``rst_n`` falls close to an edge, as under
       Resets). Such an access was made before the fall and ends OKAY. The
       core makes none of them after the fall, but one that it had made
       before may stand: a write to UP, LO, BL or PR, or an LT row write
       already under way. CTRL and LLRCFG are cleared by the reset.
   * - access whose address phase is accepted while ``hclk``'s domain is still
       leaving reset (at the first or second ``hclk`` edge after ``hresetn``
       rises; from the third it is served)
     - ``hreadyout`` stays low, then the access ends with ERROR and changes
       nothing
   * - ``hclk``'s domain reset while an access crosses
     - The access is dropped. It may or may not have taken effect in the core,
       and no other access is made.

Every access to a register or table crosses to ``clk`` by a four-phase
handshake, so ``hreadyout`` is low for several cycles in every data phase.
An ERROR response takes two cycles, with ``hreadyout`` low in the first and
high in the second, as AHB-Lite requires.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Empties the input register, the line buffers' state, the pipeline and
       the output skid, clears CTRL and the error bits, and starts discarding.
       ``in_tready`` and ``out_tvalid`` fall as soon as ``rst_n`` falls. Tables
       keep their contents. An AHB access that is crossing ends with ERROR,
       unless the core's answer reached the slave before the reset did (see
       Access outcomes).
   * - ``rst_n`` alone, from release 1.1
     - As above, and LLRCFG is cleared with CTRL. Software must write both
       again after a core reset, or the engine decodes at shift 0.
   * - ``rst_n`` alone, from release 2.2
     - As above, and ``err_drop`` is cleared with the other error bits.
   * - ``rst_n`` alone, from release 3.1
     - As above. The AHB ports change only at ``hclk`` edges, and the slave
       sees the reset at the second ``hclk`` edge after ``rst_n`` falls (the
       third when it falls close to an edge).
   * - ``hresetn`` alone
     - Returns the AHB slave to idle. ``hreadyout`` is 1 and ``hresp`` 0 while
       ``hresetn`` is low. Stream traffic goes on. CTRL, LLRCFG and the
       STATUS error bits, ``err_drop`` included, keep their values.

No transfer completes from the edge at which a reset asserts until the logic
behind the port has left reset. Each reset is released through a two-flop
synchronizer in its own domain. The first accesses after a reset ends behave
as follows.

- ``in_*``: ``in_tready`` rises no earlier than the second ``clk`` edge after
  ``rst_n`` rises. The first beat accepted is then judged as described under
  Malformed input.
- ``out_*``: nothing is offered until a new run has been decoded.
- AHB: an address phase in the first cycles after ``hresetn`` rises is either
  served normally or, while the slave is still leaving reset, answered with
  ERROR (see above). It is never lost with an OKAY response.
- AHB after ``rst_n`` rises: accesses get ERROR until the core has left reset
  and the fabric side has seen it, then they are served. CTRL reads 0, and
  from release 1.1 LLRCFG reads 0. In release 3.1 the address phases at the
  first four ``hclk`` edges after ``rst_n`` rises get ERROR (five when it
  rises close to an edge), and from then on they are served. Releases 1.0
  to 3.0 refuse those at the first two.
- AHB after either reset, from release 3.1: the first access that is served
  is preceded by an unlock request to the core, which adds seven or eight
  ``hclk`` cycles to its data phase. A core that has been reset answers
  every other request with an error until the unlock arrives, so an access
  that the slave made before it saw the reset is never made by the core.

Releases 1.0 to 3.0 break three rules of this section at the instant a reset
asserts, and release 3.1 breaks the rule under Access outcomes for an
``hclk`` domain reset while an access crosses, as the release notes
describe (Cancan-SDE release notes, sections Release 3.1 and Release 3.2).

Scan
----

In shift mode (``scan_en`` and ``scan_mode`` 1) both clocks run at 200 MHz, the
clock gates are open and the reset synchronizers are bypassed. Chains 0 to 6
hold ``clk`` flops and chain 7 holds ``hclk`` flops. ``scan_out`` is 0 in the
RTL; the chains are stitched in the layout.
