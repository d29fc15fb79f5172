Weevil-OSD interface
====================

Weevil-OSD decodes frames of soft bits of short polar and PAC codes by ordered-statistics decoding. A frame enters on the LLR stream, is decoded with the generator matrix and the test-pattern list that software has loaded over AHB-Lite, and leaves as one decision beat. This document gives what is seen at the ports and registers. The floorplan, clocking and unit structure are in the plan.

Ports
-----

All ports are active high unless the name ends in ``_n``. The stream and decision ports are on ``core_clk``, the AHB-Lite port and ``irq`` on ``fabric_clk``. The two clocks are asynchronous.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - datapath clock, 1.05 GHz, or 1.15 GHz in the fast grade
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core domain reset
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric_clk
     - fabric domain reset, released in step with ``fabric_clk``
   * - ``llr_valid``, ``llr_ready``
     - in, out
     - 1, 1
     - core_clk
     - LLR stream handshake
   * - ``llr_data``
     - in
     - 64
     - core_clk
     - header or eight LLRs
   * - ``llr_last``
     - in
     - 1
     - core_clk
     - last beat of a frame
   * - ``dec_valid``, ``dec_ready``
     - out, in
     - 1, 1
     - core_clk
     - decision handshake
   * - ``dec_data``
     - out
     - 64
     - core_clk
     - information bits
   * - ``dec_metric``
     - out
     - 16
     - core_clk
     - winning discrepancy
   * - ``dec_tag``
     - out
     - 8
     - core_clk
     - the frame's tag
   * - ``dec_status``
     - out
     - 4
     - core_clk
     - status flags
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fabric_clk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - fabric_clk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - fabric_clk
     - interrupt, level
   * - ``scan_en``, ``scan_in[31:0]``
     - in
     - 1, 32
     - both
     - scan shift enable and chain inputs
   * - ``scan_out[31:0]``
     - out
     - 32
     - both
     - chain outputs, low until the chains are stitched

Every output is driven from a flop. A transfer takes place on a rising edge of the port's clock at which both valid and ready are high. ``llr_ready`` and ``dec_valid`` are also low while the core domain is in reset. ``llr_valid`` may fall before its beat is taken, and only beats that are transferred are counted.

A0, B0, B1, B2 and B3 are specified with ``core_clk`` at 952 ps and the fast grade of B1 at 870 ps. The fast grade is B1 in every other respect, with the same ports, registers, behaviour and module name, so one grade serves all instances of a chip. B2 differs from B1 only in the ``ID`` and ``SKIPS`` registers, and B3 from B2 only in how the AHB-Lite slave's staging register and the core reset behave at the crossing (see Memories and Resets). The port budgets outside the block stay in picoseconds in both grades, so only the time inside the block shrinks.

.. list-table:: Clocks by grade
   :header-rows: 1

   * - grade
     - ``core_clk``
     - ``fabric_clk``
     - shift mode, both clocks
   * - A0, B0, B1, B2, B3
     - 952 ps (1.05 GHz)
     - 2,500 ps (400 MHz)
     - 10 ns
   * - fast grade of B1
     - 870 ps (1.15 GHz)
     - 2,500 ps (400 MHz)
     - 10 ns

Codes
-----

Up to eight codes (number 0 to 7) can be loaded. A code has a length n of 64 or 128, a dimension k from 1 to 64 with n - k at most 64, and a k x n generator matrix G over GF(2). A codeword is c = uG for an information word u of k bits. Each code has its own settings register, ``CODE_CFG``, and 128 generator columns in the generator store.

Generator column j of code c is the 64-bit word at index 128c + j. Bit r of the word is G[r][j]. Bits r >= k are ignored, and columns j >= n are not used.

LLR stream
----------

A frame is one header beat followed by n/8 LLR beats. ``llr_last`` is set on the final beat and on no other.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - tag, returned in ``dec_tag``
   * - 10:8
     - code number
   * - 63:11
     - reserved, ignored

LLR i of the frame is bits 8(i mod 8) + 7 to 8(i mod 8) of LLR beat i/8, so position 0 is the low byte of the first LLR beat. An LLR is 8-bit two's complement. A negative LLR gives a hard decision of 1 and any other gives 0. The reliability of a position is the magnitude of its LLR, with -128 taken as 127, so reliabilities lie from 0 to 127.

The frame is checked when ``llr_last`` arrives:

- If the code is not enabled in ``CODE_CFG`` when the header is taken, the frame is not decoded and its decision has the disabled-code flag. The beat count is not checked.
- Otherwise, if the number of LLR beats is not n/8, the frame is not decoded and its decision has the framing flag. A frame whose header carries ``llr_last`` has no LLR beats.

The stream accepts beats until ``llr_last``, whatever their number. ``llr_ready`` can be low between frames and within a frame.

Decoding
--------

The decision of a frame that passes its checks is defined as follows. Positions are taken only from 0 to n - 1.

1. Ranking. The positions are sorted by reliability, highest first. Equal reliabilities are ordered by lower position first. This is the reliability order, and i is the index of a position in it.
2. Most reliable basis. Columns of G are taken in reliability order. A column joins the most reliable basis (MRB) if it is not a linear combination of the columns already in the basis. This ends when k columns have joined. If fewer than k columns join over all n, the frame is rank deficient: it is not decoded, and its decision has the rank-deficient flag.
3. Indices. The MRB index j (0 to k - 1) of a basis column is its place among the basis columns in reliability order. The remaining m = n - k positions are parity positions, and the parity index t (0 to m - 1) of one is its place among them in reliability order. A position that was skipped in step 2 because it was dependent is a parity position.
4. Parity rows. With G_B the k x k matrix of the basis columns in MRB order and G_P the k x m matrix of the parity columns in parity order, P = G_B^-1 G_P. Row j of P is the parity row of MRB index j.
5. Base vector. With h_B the hard decisions at the basis positions in MRB order and h_P those at the parity positions in parity order, the base vector is b = h_P xor h_B P.
6. Candidates. A candidate is a set S of MRB indices. Its discrepancy vector is d = b xor (the sum of rows j of P over j in S), and its metric is the sum of the parity reliabilities w_P(t) over all t with d(t) = 1, plus the sum of the basis reliabilities w_B(j) over j in S. The latter sum is the bound of S.
7. The order-0 candidate is the empty set, at pattern index -1. It is always evaluated. Each pattern of the pattern list (next section) gives one candidate at its pattern index.
8. Selection. The winner is the candidate of least metric. Among equal metrics the lower pattern index wins, so the order-0 candidate wins every tie.
9. Message. The winning codeword on the basis is c_B = h_B xor e_S, where e_S has a one at each j in S. The information bits are u = c_B G_B^-1.

The decision carries u in ``dec_data[k-1:0]``, zeros above, and the winning metric in ``dec_metric``. A metric is at most 64 x 127 + 3 x 127 = 8,509, so it fits in 14 bits, and ``dec_metric[15:14]`` are always zero.

The bound of a candidate is never more than its metric. A pattern whose bound exceeds the least metric found so far for its frame cannot win, and the decoder may skip it to save power. Skipping does not change any decision.

Pattern list
------------

The pattern table holds 512 pattern words of 256 bits. Word w holds patterns 16w to 16w + 15, so the pattern index of entry e of word w is 16w + e.

.. list-table:: Pattern word
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - shared position, an MRB index
   * - 6
     - shared position valid
   * - 7
     - end of list
   * - 15:8
     - reserved, write zero
   * - 16 + 15e + 14 to 16 + 15e
     - entry e, for e from 0 to 15

.. list-table:: Entry
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - position A, an MRB index
   * - 6
     - position A valid
   * - 12:7
     - position B, an MRB index
   * - 13
     - position B valid
   * - 14
     - entry valid

The list of every frame is words 0, 1, 2 and onwards, up to and including the first word whose end-of-list bit is set, or word 511. An entry whose valid bit is clear gives no candidate. A valid entry gives the set S of the word's shared position (if valid), position A (if valid) and position B (if valid), so S has up to three members. A valid entry whose S is empty gives the order-0 candidate again, at its own index.

A valid entry is skipped, and gives no candidate, when a member of S is k or more for the frame's code, or when two of the valid positions among the word's shared position and the entry's positions A and B are equal. Each such entry sets the frame's skipped-entry flag and adds one to ``SKIPS``.

Decision stream
---------------

Each frame gives exactly one decision beat, and decisions leave in the order in which the frames' headers arrived.

.. list-table:: Decision beat
   :header-rows: 1

   * - port
     - decoded frame
     - frame not decoded
   * - ``dec_data``
     - u, from bit 0 upward, zeros above bit k - 1
     - zero
   * - ``dec_metric``
     - winning metric
     - zero
   * - ``dec_tag``
     - header tag
     - header tag
   * - ``dec_status``
     - flags
     - flags

.. list-table:: ``dec_status``
   :header-rows: 1

   * - bit
     - flag
     - set when
   * - 0
     - framing
     - the LLR beat count of an enabled code is wrong
   * - 1
     - disabled code
     - the header names a code that is not enabled
   * - 2
     - rank deficient
     - fewer than k basis columns were found
   * - 3
     - skipped entries
     - at least one valid entry was skipped for this frame

A rank-deficient frame is not re-encoded, and its skipped-entry flag is zero. Once ``dec_valid`` is high, ``dec_data``, ``dec_metric``, ``dec_tag`` and ``dec_status`` hold until the transfer, however long ``dec_ready`` stays low, unless the core domain is reset. After a transfer they keep that beat until the next one is loaded. What they read after a core reset depends on the revision (see Resets). While a decision is held, earlier units go on until their buffers are full, and the LLR stream then stops at a frame boundary.

Throughput
----------

With every code's list at 512 words, the re-encode lanes evaluate ``LANES`` patterns every two core cycles. Dealing runs across frame boundaries without a gap, so in steady state a frame takes 2 x 8,192 / ``LANES`` core cycles on average, and 1,024 at 16 lanes. ``ID`` gives ``LANES``.

AHB-Lite port
-------------

The slave decodes a 64 KB window on ``ahb_haddr[15:0]``. A transfer starts when ``ahb_hsel`` is high, ``ahb_htrans[1]`` is high and ``ahb_hready`` is high. IDLE and BUSY transfers get a zero-wait OKAY. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored, so bursts are taken as single transfers.

A transfer gets the two-cycle ERROR response if its ``ahb_hsize`` is not 32 bits (2), if its address is not a multiple of 4, or if it addresses no register or memory. A write with an ERROR response changes nothing, except that a memory write that a core reset ends with ERROR may have been made (see Resets).

.. list-table:: Address map
   :header-rows: 1

   * - address
     - contents
     - domain
   * - 0x0000 to 0x1FFF
     - generator store, 1,024 words of 64 bits, word g at 0x0000 + 8g
     - core
   * - 0x2000 to 0x3FFF
     - none, ERROR
     -
   * - 0x4000 to 0x7FFF
     - pattern table, 512 words of 256 bits, word w at 0x4000 + 32w
     - core
   * - 0x8000 to 0x80FF
     - registers
     - as below
   * - 0x8100 to 0xFFFF
     - none, ERROR
     -

Memories
~~~~~~~~

Part p of a memory word is bits 32p + 31 to 32p, at the word's address plus 4p. A generator word has parts 0 and 1, and a pattern word parts 0 to 7.

A write of any part but the last goes into the staging register at the part's place and completes with OKAY. A write of the last part (1 or 7) writes its data with the staging register's other parts of the word to the addressed word. A generator word's last part also enters part 1 of the staging register when its write completes with OKAY, and a last-part write that gets ERROR leaves the staging register as it was. The staging register is not tied to an address, so software writes the parts of each word in order, ending with the last. The staging register is one for both memories, and neither a memory write nor a reset clears it. In A0, B0, B1 and B2 a generator word's last part enters part 1 of the staging register as soon as its write starts to cross, so it is left there also when the write gets ERROR.

A read of any part returns that part of the word as it is in the memory, not in the staging register.

Memory accesses cross into the core domain, so they have wait states. A write of a last part or a read takes about six fabric cycles, and longer while the unit that owns the memory uses it in every cycle. A write of a part other than the last also waits while an earlier last-part write is still crossing.

.. list-table:: Memory write rules
   :header-rows: 1

   * - write of the last part
     - response
   * - generator word of code c, code c disabled and not busy
     - OKAY, word written
   * - generator word of code c, code c enabled or busy
     - ERROR, nothing written
   * - pattern word, no code enabled and no frame busy
     - OKAY, word written
   * - pattern word, any code enabled or any frame busy
     - ERROR, nothing written

Reads of either memory are always allowed, also while frames are decoded. A frame uses only generator words and pattern words that were written before its header was taken, because the rules above hold every such word still until the frame has left.

Registers
~~~~~~~~~

Reserved bits read as zero, and writes to them are ignored. Writes to the read-only registers complete with OKAY and change nothing, except that a write to ``STATUS`` gets ERROR during a core reset (see Resets). Registers of the core domain are reached through the crossing, with the same wait states as a memory read.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset
   * - 0x8000
     - ``ID``
     - read only
     - fabric
     - 0x5745_RRLL, with RR the metal revision and LL = ``LANES``
   * - 0x8004
     - ``STATUS``
     - read only
     - core
     - 0
   * - 0x8008
     - ``SKIPS``
     - read, write restarts (in B2 and B3 a read also restarts)
     - core
     - 0
   * - 0x8010
     - ``IRQ_STATUS``
     - read, write one to clear
     - fabric
     - 0
   * - 0x8014
     - ``IRQ_ENABLE``
     - read, write
     - fabric
     - 0
   * - 0x8020 + 4c
     - ``CODE_CFG`` of code c, c from 0 to 7
     - read, write
     - core
     - 0

Every other address from 0x8000 to 0x80FF gets ERROR.

.. list-table:: ``ID``
   :header-rows: 1

   * - bits
     - field
   * - 31:16
     - 0x5745
   * - 15:8
     - metal revision, 1 in B2 and B3 and 0 in A0, B0, B1 and the fast grade
   * - 7:0
     - ``LANES``

With 8 lanes, ``ID`` reads 0x5745_0008 in B1 and 0x5745_0108 in B2 and B3.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - busy, one bit per code, set while a frame of the code is busy, decoded or not
   * - 8
     - any frame busy, of any code, decoded or not

A frame is busy from the core cycle after its header is taken until the transfer of its decision.

.. list-table:: ``SKIPS``
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - number of skipped entries since the last restart, held at 0xFFFF_FFFF

Software samples the count by reading ``SKIPS``. A read returns the count as it stood before the core cycle in which the read is carried out. The skipped entries of a frame are added to the count before its decision leaves. A write of any value restarts the count, and in B2 and B3 a read restarts it too. Which skips a restart keeps depends on the revision.

.. list-table:: ``SKIPS`` by revision
   :header-rows: 1

   * - access
     - A0, B0, B1 and the fast grade
     - B2, B3
   * - read
     - count returned, count kept
     - count returned, count restarts at the skips of the same cycle
   * - write
     - count restarts at 0, skips of the same cycle lost
     - count restarts at the skips of the same cycle
   * - read abandoned by ``fabric_rst_n`` after it reached the core domain
     - count kept
     - count restarts, returned value lost

In B2 and B3 a driver that only reads ``SKIPS`` loses no skip. In A0, B0 and B1 a driver that reads and then writes loses the skips counted between the two accesses as well as those of the write's cycle. Note that in B2 and B3 a debugger that reads ``SKIPS`` restarts the count, so the skips that it reads are missing from the driver's next sample. A read that gets ERROR during a core reset, or that ``fabric_rst_n`` abandons before it reaches the core domain, changes nothing in any revision.

.. list-table:: ``IRQ_STATUS`` and ``IRQ_ENABLE``
   :header-rows: 1

   * - bit
     - event
   * - 0
     - a decision left
   * - 1
     - a decision left with the framing or disabled-code flag
   * - 2
     - a decision left with the rank-deficient flag
   * - 3
     - a decision left with the skipped-entry flag

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. An event reaches ``IRQ_STATUS`` at most 11 fabric cycles after the transfer of its decision, and ``irq`` follows in the same cycle. Every event sets its bit, however closely events follow each other, and an event that arrives in the same cycle as a write that clears its bit leaves the bit set.

.. list-table:: ``CODE_CFG``
   :header-rows: 1

   * - bits
     - field
   * - 0
     - enable
   * - 1
     - length: 0 for n = 64, 1 for n = 128
   * - 14:8
     - dimension k
   * - 31:15, 7:2
     - reserved

A write to ``CODE_CFG`` gets ERROR, and changes nothing, when it would change n or k while the code is enabled or busy, or when it gives a k of 0, more than 64, or with n - k over 64. Any other write is taken. The enable bit alone can be changed at any time, so software disables a code by writing its n and k back with enable 0.

Reloading a code
~~~~~~~~~~~~~~~~

A frame's header is checked against ``CODE_CFG`` when it is taken, and frames that were taken while the code was enabled are decoded with it. To reload code c, software clears its enable, reads ``STATUS`` until busy bit c is clear, writes the new generator words and settings, and enables it again. Frames of code c keep busy bit c set even while the code is disabled, so they must be held back until the bit is clear. A write that comes too early gets ERROR. The pattern table is reloaded the same way with every code disabled and ``STATUS`` bit 8 clear.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AHB read of a memory while frames are decoded
     - the read waits for a free SRAM cycle and returns the stored word; decoding is not slowed
   * - AHB write of a memory word in use
     - ERROR, by the write rules above
   * - ``CODE_CFG`` write during a frame of that code
     - enable changes take effect for headers taken after the write completes; n and k changes get ERROR
   * - header taken in the same cycle as an enable change reaches the core
     - the order is free: the frame is taken either as enabled or as disabled, and ``STATUS`` shows it as busy in either case
   * - decision held by back-pressure
     - the beat holds; no later decision overtakes it
   * - ``SKIPS`` read or write in the same core cycle as a skip
     - by revision, as given under ``SKIPS``
   * - event and ``IRQ_STATUS`` clear of the same bit
     - the bit stays set

Resets
------

``core_rst_n`` is asserted asynchronously and released at any time. While it is asserted, ``llr_ready`` and ``dec_valid`` are low from the moment of assertion, every frame in the core domain and the held decision are discarded, ``CODE_CFG``, ``SKIPS`` and the busy state are cleared, and AHB accesses to the core domain get ERROR. The fabric domain is unchanged by it. ``llr_ready`` rises at the fifth rising edge of ``core_clk`` after release, so the first beat can be taken at the sixth. A release that misses the recovery time of the reset synchronizer at an edge is counted from the next edge. AHB transfers to the core domain whose address phase is at the fifth rising edge of ``fabric_clk`` after release or later are taken, and earlier ones get ERROR (the third edge in A0, B0, B1 and B2). Writes of a part other than the last only reach the staging register in the fabric domain, so they complete with OKAY during a core reset. The fabric domain takes the assertion through a two-flop synchronizer, so the AHB-Lite slave acts on it at the third rising edge of ``fabric_clk`` after assertion, or at the fourth when the assertion misses the setup time of the synchronizer's first stage. From that edge transfers to the core domain get ERROR, and a transfer that is crossing gets ERROR unless its acknowledge has already reached the fabric domain, in which case it completes with OKAY. A memory write that gets ERROR this way is either made in full or not made. In A0, B0, B1 and B2 the slave takes the assertion without a ``fabric_clk`` stage, and a transfer that is crossing at that moment can keep ``ahb_hreadyout`` low until ``fabric_rst_n`` is asserted.

``fabric_rst_n`` follows AHB's HRESETn: it is asserted and released in step with ``fabric_clk``. While it is asserted, ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY, ``irq`` is low, and ``IRQ_STATUS`` and ``IRQ_ENABLE`` are cleared. The core domain goes on decoding and sending decisions. An AHB transfer that was waiting for the crossing is abandoned, and the memory word that it was writing is either written in full or not written. In B3 an abandoned last part leaves the staging register as it was. An abandoned read of ``SKIPS`` acts on the count as given under ``SKIPS``. A transfer in the first fabric cycle after release is taken, with wait states while an abandoned crossing finishes.

The contents of the generator store and pattern table survive both resets. Every SRAM is on ``core_clk`` and is written only by logic that the core reset clears. No SRAM is written at a rising edge of ``core_clk`` from the fourth after ``core_rst_n`` is asserted up to and including the fifth after it is released. A write can still be made at the first three edges, because the reset reaches the core logic through two timed stages and every write enable is a register. The edges are counted as for the release: an assertion that misses the setup time of the first timed stage at an edge is counted from the next edge, which moves the window by one edge. A simulation without delays cannot place an assertion inside that setup window, so this case rests on the timed path from the reset synchronizer into the first stage.

The decision outputs after a core reset differ between revisions.

.. list-table:: Decision outputs after ``core_rst_n``
   :header-rows: 1

   * - revision
     - ``dec_data``, ``dec_metric``, ``dec_tag``, ``dec_status``
   * - A0, B0
     - not reset: unknown from power-up until the first decision. Through a core reset they keep the last beat loaded before the reset reached the core logic, until the first decision after release
   * - B1, its fast grade, B2 and B3
     - exactly 0 from the third rising edge of ``core_clk`` after ``core_rst_n`` is asserted until the first decision after release, which they carry from the cycle in which ``dec_valid`` rises

In B1, B2 and B3 the third edge is counted as the SRAM window is: an assertion that misses the setup time of the first timed stage at an edge is counted from the next edge, so the outputs then read 0 from the fourth. Before that edge they may still show the old beat, but ``dec_valid`` is already low. ``dec_valid``, ``llr_ready`` and the other outputs on ``core_clk`` behave through a core reset in B1, B2 and B3 as in A0 and B0. ``fabric_rst_n`` does not reach the decision outputs in any revision, so a fabric reset alone leaves them as they are. The 10 ns minimum length of ``core_rst_n`` covers the three edges at ``core_clk`` of 1.05 GHz, and at the fast grade's 1.15 GHz.

Events that have not reached ``IRQ_STATUS`` when ``fabric_rst_n`` is asserted are lost, and so are events of decisions that leave while it is asserted, except that an event within three core cycles of the release may be lost or kept. An event of a decision that left less than 11 fabric cycles before ``core_rst_n`` is asserted may be lost.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - asserted for at least
     - because
   * - ``core_rst_n``
     - 10 ns (4 fabric cycles)
     - the fabric side ends a crossing request within four fabric edges of the assertion, and the core, which takes a request through two core edges, must see it fall before it leaves reset at the fifth core edge after release (8.1 ns, and 9.1 ns with a core cycle for the synchronizer to settle)
   * - ``fabric_rst_n``
     - 2 fabric cycles (low at two rising edges)
     - two core edges to reach the core side of the crossing, which the second fabric edge covers
   * - both together
     - the longer of the two
     -

Scan
----

``scan_en`` high shifts every scanned flop by one place per rising edge of its clock, on 32 chains from ``scan_in`` to ``scan_out``. No chain mixes the two clocks. Clock gates are open while ``scan_en`` is high. In the functional mode ``scan_en`` is held low. Synchronizer and reset-synchronizer flops are not on the chains.
