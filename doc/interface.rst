Interface of Erzurum-CSV
========================

Erzurum-CSV vetoes muon stubs that sit under an electromagnetic shower in a
six-layer GEM chamber stack. The block receives the trigger bits of four eta
sectors every bunch crossing, forms clusters of hit strip pairs, and flags a
stub when enough layers hold a large cluster inside a window that an alignment
map places around the stub. This note gives everything that is seen at the
ports and registers, to the cycle, so that a testbench can be written from it.

Conventions
-----------

* Cycle ``n`` of ``clk`` is the time between rising edges ``n`` and ``n+1``. A
  value "in cycle n" at an input is sampled at edge ``n+1``. A register that
  loads at edge ``k`` shows its new value in cycle ``k``.
* ``aclk`` runs at half the rate of ``clk``, and every rising edge of ``aclk``
  coincides with a rising edge of ``clk``. Edges are counted in ``clk`` edges
  throughout.
* ``K`` is the number of clusters kept per layer per crossing
  (``MAX_CLUSTERS`` in ``csv_pkg``, 3).
* Bit ``i`` of stub field ``x`` for slot ``j`` is ``x[w*j + i]``, where ``w`` is
  the width of one slot's field.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 80 MHz
   * - ``aclk``
     - in
     - 1
     - AXI4-Lite clock, 40 MHz, divided from the source of ``clk``
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous
   * - ``aresetn``
     - in
     - 1
     - AXI reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - 1 in scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; also opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13
     - Scan chains: bits 0 to 7 the partitions (sector ``s`` on ``2s`` and
       ``2s+1``), 8 to 11 the top on ``clk``, 12 the top on ``aclk``
   * - ``hit_s0`` to ``hit_s3``
     - in
     - 192 each
     - Trigger bits of sector 0 to 3, one half per cycle
   * - ``hit_first``
     - in
     - 1
     - High in the half-0 cycle of every crossing
   * - ``stub_valid``
     - in
     - 4
     - Stub slot ``j`` carries a stub; sampled in the half-0 cycle only
   * - ``stub_sector``
     - in
     - 8
     - Eta sector of slot ``j`` in bits ``2j+1:2j``
   * - ``stub_key``
     - in
     - 24
     - Key strip pair of slot ``j`` in bits ``6j+5:6j``
   * - ``stub_bend``
     - in
     - 12
     - Bend of slot ``j`` in bits ``3j+2:3j``
   * - ``vstub_first``
     - out
     - 1
     - High in the output cycle of every crossing
   * - ``vstub_valid``
     - out
     - 4
     - Slot ``j`` holds a valid stub that was not vetoed
   * - ``vstub_veto``
     - out
     - 4
     - Slot ``j`` holds a valid stub that was vetoed
   * - ``vstub_sector``, ``vstub_key``, ``vstub_bend``
     - out
     - 8, 24, 12
     - The stub's own fields, as received
   * - ``vstub_layers``
     - out
     - 12
     - Hit-layer count of slot ``j`` in bits ``3j+2:3j``
   * - ``vstub_count``
     - out
     - 32
     - Runs in all six layers of the stub's sector, bits ``8j+7:8j``
   * - ``vstub_size``
     - out
     - 36
     - Set strip pairs in all six layers of the stub's sector, bits ``9j+8:9j``
   * - ``s_axi_*``
     - 
     - 
     - AXI4-Lite slave on ``aclk``: 12-bit address, 32-bit data, ``wstrb``,
       ``bresp`` and ``rresp``; no ``prot`` signals

Hit data
--------

A crossing is two ``clk`` cycles. In the half-0 cycle ``hit_sS`` carries layers
0 to 2 of sector ``S`` and in the half-1 cycle layers 3 to 5. Bit ``64*k + i``
of a half is strip pair ``i`` of layer ``3*h + k``. Strip pair ``i`` of every
sector lies on the same strip axis, so strip pair 20 of sector 1 sits beside
strip pair 20 of sector 2.

Crossing phase
--------------

The block follows ``hit_first`` with a lock. We describe it as a machine that
steps once per cycle ``c`` on ``f = hit_first`` in cycle ``c``:

* Unlocked: a cycle with ``f = 1`` takes the lock, and cycle ``c`` is the
  half-0 cycle of the *locking crossing*. A cycle with ``f = 0`` does nothing.
* Locked: the expected value alternates 1 (half 0), 0 (half 1). A cycle whose
  ``f`` differs from it sets the phase error bit and drops the lock. The
  mismatching cycle itself never takes the lock again; the next cycle with
  ``f = 1`` does.

After ``rst_n`` the machine is unlocked. When ``rst_n`` is released in cycle
``r``, the machine processes ``hit_first`` from cycle ``r+2`` on (from cycle
``r`` in test mode, where the synchronizer is bypassed). A *crossing slot* starts in cycle
``c`` when, after cycle ``c-2`` has been processed, the machine is locked and
``c-2`` was a half-0 cycle (the locking cycle counts). The block treats every
slot as a crossing: its partitions take ``c`` as half 0, and ``vstub_first``
rises for it. A slot is *in lock* only when, in addition, ``f`` was 0 in cycle
``c-1``, 1 in cycle ``c`` and 0 in cycle ``c+1``. The locking crossing is never
in lock. It is a slot only where the old lock had already issued one, for
example when an extra ``hit_first`` in a half-1 cycle drops the lock and the
next half-0 cycle takes it again. Only a slot in lock can output a valid or vetoed
stub, and only such a slot sets overflow bits. The lock bit of the status
register reads the machine's state; the update caused by ``f`` in cycle ``c``
is seen by a read committed at edge ``c+3`` or later, and a phase error from
cycle ``c`` is set at edge ``c+2``.

For example, with ``hit_first`` high in even cycles after reset, cycle 10
takes the lock, and slots start at 12, 14 and so on, all in lock. If
``hit_first`` moves to odd cycles from cycle 21 on, cycle 20 (expected 1, seen
0) is a phase error and drops the lock, and cycle 21 takes it again. Slot 18 is
still in lock. Slot 20 exists, because it was issued from the state after cycle
18, but it is not in lock. No slot starts at 22, cycle 21 starts the locking
crossing, and slot 23 is the next one in lock.

Stubs
-----

The four stub slots are sampled in the half-0 cycle of a crossing slot. Stub
inputs in any other cycle are ignored.

Outputs and latency
-------------------

For a slot whose half 0 is at the pins in cycle ``c``, ``vstub_first`` is high
in cycle ``c + 11``: ten cycles from the west input register (edge ``c+1``) to
the east output register (edge ``c+11``). This is the same for every crossing.
In every cycle without ``vstub_first`` all ``vstub_*`` outputs are 0.

In the output cycle, slot ``j`` is *live* when ``stub_valid[j]`` was 1 and the
slot is in lock. For a live slot:

* ``vstub_veto[j] = veto``, ``vstub_valid[j] = !veto``;
* ``vstub_sector``, ``vstub_key`` and ``vstub_bend`` give the stub's inputs;
* ``vstub_layers`` gives the hit-layer count (0 when the map was not valid);
* ``vstub_count`` and ``vstub_size`` give the run count and set strip pairs of
  all six layers of sector ``stub_sector[j]``, after masking, over all runs
  whether kept or not.

Every field of a slot that is not live is 0.

Clusters
--------

Per layer, the 64 hit bits are ANDed with the inverse of the hot-strip mask
(a set mask bit suppresses its strip pair). A run is a maximal group of
adjacent set strip pairs. A run touching strip pair 63 ends there, and one at
strip pair 0 starts there. The centre of a run from ``first`` to ``last`` is
``(first + last) >> 1`` and its size is ``last - first + 1``.

A run is *large* when its size is at least ``large_min``; with ``large_min`` of
0 every run is large. The partition keeps the first ``K`` large runs of each
layer, counted from strip pair 0 upwards. Short runs never displace a large
one. A layer with more than ``K`` runs of any size sets its overflow bit.

Map word and window
-------------------

The map word of a stub is read at address ``{key[5:0], bend[2:0]}`` of the
active pair.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``4l+3:4l`` (``l`` = 0 to 5)
     - Strip offset of layer ``l``, signed
   * - 29:24
     - Pad index, 0 to 63
   * - 30
     - Neighbour enable
   * - 31
     - Neighbour select: 0 for sector ``s-1``, 1 for sector ``s+1``

For layer ``l`` the window centre is ``w = pad + offset[l]``, from -8 to 70. A
large cluster of layer ``l`` with centre ``x`` is in the window when
``|x - w| <= window``. Layer ``l`` is hit when a kept large cluster of that
layer is in the window, in the stub's own sector or, when the neighbour is
enabled and lies in sectors 0 to 3, in the neighbour sector. Both sectors are
tested at their own centres.

The hit-layer count is the number of hit layers, 0 to 6, or 0 when the stub's
map word came from a pair that was not valid. A live stub is vetoed when veto
is enabled, the map word came from a valid map, ``min_layers`` is not 0, and
the count is at least ``min_layers``.

Both halves of the stack. The RTL of release 1.2 adds ``both_halves``
(``CONTROL`` bit 2). With it set, a
live stub is vetoed only when the condition above holds and, besides, at
least one of layers 0 to 2 and at least one of layers 3 to 5 are hit (each
hit counted as above: a kept large cluster in the window, in the own or the
enabled neighbour sector). A shower that crosses the chamber stack leaves
large clusters in both halves of it, while a burst confined to one half then
no longer vetoes a stub. With ``both_halves`` at 0 the veto is as above.
Neither the reported hit-layer count nor the latency changes with the bit.
Where ``min_layers`` is 4 or more the new condition is already implied, since
one half holds at most three layers.

Configuration per crossing
--------------------------

Each crossing slot uses the veto enable, the ``both_halves`` bit,
``large_min``, ``min_layers``, ``window``, mask words, active pair and
map-valid bit that stood in the core registers just before edge ``c+1`` (the edge at which its half 0 enters the
input register). A write committed at edge ``t`` therefore applies to every
slot with ``c + 1 > t`` and to none before. Both halves of a crossing always see
the same setting.

Registers
---------

Addresses are byte addresses. An address that is not a multiple of 4, or one
not listed, answers SLVERR and changes nothing, whatever the ``WSTRB`` of a
write; such a read returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000 to 0x7FC
     - ``MAP``
     - RW
     - none
     - Map word ``addr[10:2]`` of the shadow pair
   * - 0x800 to 0x8BC
     - ``MASK``
     - RW
     - 0
     - Mask word ``12s + 2l + w`` at ``0x800 + 4*(12s + 2l + w)``: bit ``j`` masks
       strip pair ``32w + j`` of layer ``l`` in sector ``s``
   * - 0xC00
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 veto enable. Bit 1 swap: writing 1 swaps the pairs; reads 0.
       Bit 2 ``both_halves``: a veto also needs a hit in layers 0 to 2 and
       one in layers 3 to 5 (release 1.2 RTL; release 1.1's layout reads 0
       and ignores the write)
   * - 0xC04
     - ``THRESHOLD``
     - RW
     - 0x0002_0308
     - ``large_min`` bits 6:0, ``min_layers`` bits 10:8, ``window`` bits 19:16
   * - 0xC08
     - ``STATUS``
     - RO, W1C
     - 0
     - Bit 0 active pair (0 for A, 1 for B), bit 1 map valid, bit 2 phase
       locked, bit 3 phase error (write 1 to clear)
   * - 0xC0C
     - ``OVERFLOW``
     - W1C
     - 0
     - Bit ``6s + l``: layer ``l`` of sector ``s`` had more than ``K`` runs in a
       slot in lock; set at edge ``c+7`` for the slot starting in cycle ``c``

Unused bits read 0 and ignore writes. ``WSTRB`` selects the bytes of a map
word. A register from 0x800 upwards is written whole when any ``WSTRB`` bit is
set; a write with ``WSTRB`` of 0 to a listed address changes nothing and
answers OKAY.

Map pairs
---------

The four macros form pair A (``u_map_a0``, ``u_map_a1``) and pair B
(``u_map_b0``, ``u_map_b1``). After ``rst_n`` pair A is active, pair B is the
shadow, and the map is not valid. A map write goes to the same address of both
shadow macros. A map read returns the word of shadow copy 0 (``u_map_a0`` or
``u_map_b0``). A word never written since power-up reads as an unknown value.
The macros are not reset, so ``rst_n`` keeps their contents.

A swap committed at edge ``t`` exchanges the pairs for every slot with
``c + 1 > t``, sets map valid, and flips the active pair bit. Slots captured
earlier keep the old pair and their old map-valid bit until they leave. The
write response of the swap is sent after the last of those slots has read the
map, so no later map access can meet a functional read.

AXI4-Lite transfers
-------------------

The slave holds one transfer at a time.

* While the slave is idle and out of reset, ``s_axi_awready``,
  ``s_axi_wready`` and ``s_axi_arready`` are high. The address and data of a
  write may arrive in the same cycle or apart. Once one of them is taken, its
  ready and ``arready`` fall, and the other channel's ready stays high until
  its handshake.
* A write is *taken* at the ``aclk`` edge at which the later of its address and
  data handshakes completes. A read is taken at its address handshake. When a
  read and a write are taken at the same edge, the write is executed first.
* The core commits a transfer taken at edge ``a`` at ``clk`` edge ``a+8``: the
  slave sends it at ``a+6``, three ``aclk`` cycles later, and the core
  registers it at ``a+7`` and executes it at ``a+8``. A read returns the register as it stood just before its
  commit edge. A read taken at the edge of either part of a write, or while a
  write waits for its other part, is committed only after that write has been
  acknowledged. A set of a sticky bit at the same edge as a write-1-to-clear
  wins.
* The response is raised within six ``clk`` cycles after the commit edge: two
  for a write and for a register or map read, four for a mask read and six for
  a swap.
  ``bresp`` and ``rresp`` are 0 (OKAY) or 2 (SLVERR), and a read answered with
  SLVERR returns 0, whatever the cause. The response is held until ``bready``
  or ``rready`` is high, and the slave is ready again in the ``aclk`` cycle
  after the response handshake.

Resets
------

``rst_n`` and ``aresetn`` are asserted asynchronously and released through a
synchronizer each. Each must stay low for at least 8 ``clk`` cycles (4 ``aclk``
cycles, 100 ns) with both clocks running. That length lets each reset reach the
slave's state and the toggles between the clocks through their synchronizers,
which take up to three ``aclk`` edges, and clear them there.

* ``rst_n`` alone clears the configuration, mask, status and overflow
  registers, the lock and the crossing pipeline, makes pair A active and the
  map not valid, and keeps the macros' contents. Outputs are 0 from the fall of
  ``rst_n`` until the first slot after it leaves; that slot may be out of lock,
  with ``vstub_first`` high and every other output 0. The partitions see the
  synchronized core reset.
* From the fall of ``rst_n`` until the readies rise after its release, the
  slave takes no transfer. A transfer that the core had not acknowledged when
  ``rst_n`` fell is answered with SLVERR, a read held behind a write that waits
  for its other part among them. Its register effect, if it had one, is
  cleared by the reset. Such an answer can come before the transfer's commit
  edge. A map write answered with SLVERR may or may not have
  reached the macros, and a swap answered with SLVERR is undone by the reset.
  A transfer acknowledged before ``rst_n`` fell is answered with OKAY, a read
  with the register as it stood just before its commit edge. One part of a
  write taken before ``rst_n`` fell stays taken, and the write is taken at its
  other part's handshake after the release, as a new transfer.
* ``aresetn`` alone resets the slave: the readies and response valids are low
  from its fall until release, and responses in flight are lost. The trigger
  path and every core register go on unchanged. A transfer taken at an
  ``aclk`` edge is executed exactly once, including the end of a swap, when
  ``aresetn`` falls after the next ``aclk`` edge, and is dropped when
  ``aresetn`` falls before that edge. A write with one part taken is dropped,
  and a read held behind a write may be dropped.
* Both together act as both alone.
* Neither reset can replay a transfer or invent one. A reset that falls within
  the setup and hold window of an ``aclk`` edge may or may not stop a handshake
  at that edge, channel by channel, for the slave as for the master. A
  transfer taken at that edge is dropped, even when the master changes its
  valids and payload at the fall, and one taken at the edge before is either
  executed once or dropped.
* After a reset the readies of the idle slave rise together, just after the
  later of two ``aclk`` edges: the third rising edge after ``aresetn`` is
  released and the second after ``rst_n`` is released. The first transfer
  can be taken at the next edge, for example at the fourth ``aclk`` edge
  after ``aresetn`` alone. In test mode the count after ``aresetn`` is two,
  because its synchronizer is bypassed, and the count after ``rst_n`` stays
  two, because the slave's view of the core reset keeps its synchronizer. A
  release that falls inside the recovery and removal window of a synchronizer
  flop can resolve one edge later in silicon, which the testbench does not
  model.
* ``rst_n`` clears the request and acknowledge toggles between the clocks,
  synchronously in each clock, after request detection has been blocked.
  ``aresetn`` leaves both, so that a transfer already sent completes in the
  core.

Test mode
---------

``test_mode`` bypasses the two reset synchronizers so that the reset pins reach
the flops directly. ``scan_en`` shifts the chains and holds every clock gate
open. In capture (``scan_en`` low) the gates follow their functional enables.
