Interface
=========

This chapter gives what is seen at the ports and registers of the three levels: ``ctx_top``, ``ctx_lane`` and ``ctx_store``.
The function behind them is in the design specification (:doc:`spec`).
Every bus is little-endian in bit order, and bit 0 of a field is its least significant bit.
A valid/ready pair transfers on a rising edge of its clock at which both are 1.
Once a valid is 1 it stays 1, and its data stays the same, until the transfer.

Top ports
---------

.. table:: ``ctx_top`` ports

   ======================= ===== ======== ======================================================
   port                    dir   clock    use
   ======================= ===== ======== ======================================================
   ``clk``                 in             core clock, 1.188 GHz (841.7 ps)
   ``rst_n``               in    async    core reset, active low
   ``pclk``                in             APB clock, 100 MHz, asynchronous to ``clk``
   ``presetn``             in    async    APB reset, active low
   ``cand_valid``          in    clk      candidate beat offered
   ``cand_ready``          out   clk      candidate beat taken
   ``cand_data[255:0]``    in    clk      candidate beat (formats below)
   ``dec_valid``           out   clk      decision record offered
   ``dec_ready``           in    clk      decision record taken
   ``dec_data[63:0]``      out   clk      decision record
   ``pass_in[543:0]``      in    clk      reference-pixel bus from motion estimation
   ``pass_out[543:0]``     out   clk      the same bus, two cycles later
   ``apb_psel``            in    pclk     APB select
   ``apb_penable``         in    pclk     APB enable
   ``apb_pwrite``          in    pclk     APB write
   ``apb_paddr[11:0]``     in    pclk     byte address
   ``apb_pwdata[31:0]``    in    pclk     write data
   ``apb_prdata[31:0]``    out   pclk     read data
   ``apb_pready``          out   pclk     access ends
   ``apb_pslverr``         out   pclk     access refused
   ``scan_en``             in             scan shift enable
   ``test_mode``           in             test mode, opens every clock gate
   ``scan_in[11:0]``       in             scan chain inputs
   ``scan_out[11:0]``      out            scan chain outputs
   ======================= ===== ======== ======================================================

``pass_out`` is ``pass_in`` delayed by exactly two ``clk`` cycles.
The two stages have no reset and no enable, so the bus keeps moving through either reset.

``cand_valid`` and ``cand_data`` are captured by registers at the pins, and ``cand_ready``, ``dec_valid`` and ``dec_data`` are driven by registers with no gate between the register and the pin.
``dec_ready`` steers only the decision port's register and the buffer behind it, which stand beside its pin.
The core reset clears ``cand_ready`` at the first or second ``clk`` edge after ``rst_n`` falls, and ``dec_valid`` three edges after it (:doc:`spec`, section Clocks, resets and modes).
A beat taken at the edge at which ``cand_ready`` clears is dropped with the rest of its CTU.
Records can still be taken until ``dec_valid`` clears, and each of them is a whole record of the work before the reset.
At power-up both ports are unknown until they clear.

Scan chains are assigned as follows.
Chains 0 and 1 run through lane 0, 2 and 3 through lane 1, 4 and 5 through lane 2, 6 and 7 through lane 3, 8 and 9 through the store, 10 through the top's ``clk`` registers and 11 through the top's ``pclk`` registers.
In functional mode ``scan_en`` and ``test_mode`` are 0 and ``scan_out`` is driven low.

Candidate beats
---------------

Every beat on ``cand_data`` has the same first fields.

.. table:: common fields

   ============ ======= =========================================================
   bits         name    meaning
   ============ ======= =========================================================
   [255:252]    tag     candidate tag, 0 to 15 (headers and payload beats)
   [251:250]    type    0 header, 1 payload, 2 split marker, 3 node marker
   [249]        last    payload: the last beat of its candidate
   [248:246]    depth   tree depth of the node, 0 (128x128) to 7
   [245:241]    x       node position in units of 4 luma samples
   [240:236]    y       node position in units of 4 luma samples
   [235:233]    lw      log2 of the node's width, minus 2
   [232:230]    lh      log2 of the node's height, minus 2
   ============ ======= =========================================================

Payload beats do not carry depth, position or size, and those bits hold the payload fields below.

.. table:: header (type 0)

   ============ ======= =========================================================
   bits         name    meaning
   ============ ======= =========================================================
   [229:228]    class   0 intra, 1 inter, 2 skip, 3 other (carried, not used)
   [227:216]    beats   number of payload beats, 1 to 4095 (carried, not used)
   [215:176]    dist    distortion D, unsigned
   [175:0]      -       zero
   ============ ======= =========================================================

.. table:: markers (types 2 and 3)

   ============ ======= =========================================================
   bits         name    meaning
   ============ ======= =========================================================
   [229:227]    split   split type: 1 QT, 2 BT-H, 3 BT-V, 4 TT-H, 5 TT-V
   [226]        close   0 open, 1 close
   [225:0]      -       zero
   ============ ======= =========================================================

A node marker carries the node's own depth and geometry, and ``split`` is zero.
A split marker carries the depth and geometry of the node that is split.

Payload beats have three formats, chosen by bits [248] and [238].

.. table:: CU syntax payload (type 1, bit [248] = 0)

   ============ ======= =========================================================
   bits         name    meaning
   ============ ======= =========================================================
   [247:244]    count   number of elements, 0 to 12
   [239:0]      elems   element i in bits [20i+19:20i], coded in order of i
   ============ ======= =========================================================

An element holds ``kind`` in bits [19:16], ``inc`` in [15:14] and ``value`` in [13:0].

.. table:: residual payload (type 1, bit [248] = 1, bit [238] = 0), one 4x4 coefficient group

   ============ ======= =========================================================
   bits         name    meaning
   ============ ======= =========================================================
   [247]        chroma  0 luma, 1 chroma
   [246:244]    xg      group column inside the transform block, 0 to 7
   [243:241]    yg      group row inside the transform block, 0 to 7
   [240]        right   coded-group flag of the group to the right
   [239]        below   coded-group flag of the group below
   [238]        packed  0
   [207:0]      coef    coefficient n in bits [13n+12:13n], n = 0 to 15
   ============ ======= =========================================================

A coefficient holds its sign in bit 12 and its absolute level (0 to 4095) in bits [11:0].
The index n is the position in the 4x4 diagonal scan, and the group is coded from n = 15 down to n = 0.
Unused bits are zero; the block ignores them.

.. table:: packed residual payload (type 1, bit [248] = 1, bit [238] = 1), uncoded 4x4 coefficient groups

   ============ ======= =========================================================
   bits         name    meaning
   ============ ======= =========================================================
   [247]        chroma  0 luma, 1 chroma
   [246:239]    first   group 0
   [238]        packed  1
   [237:233]    count   number of groups, 0 to 30
   [232]        -       zero
   [231:0]      groups  group i in bits [8i-1:8i-8], i = 1 to 29
   ============ ======= =========================================================

.. table:: group of a packed beat

   ============ ======= =========================================================
   bits         name    meaning
   ============ ======= =========================================================
   [7:5]        xg      group column in the transform block (carried, not used)
   [4:2]        yg      group row in the transform block (carried, not used)
   [1]          right   coded-group flag of the group to the right
   [0]          below   coded-group flag of the group below
   ============ ======= =========================================================

Every group of a packed beat has all its levels zero, so it codes only its coded-group flag, a 0 with context 45 + (``right`` OR ``below``) for luma and 136 + (``right`` OR ``below``) for chroma.
Groups 0 to ``count`` - 1 are coded in order of i, and a ``count`` above 30 is taken as 30.
A packed beat with ``count`` 0 codes no bin.
The groups from ``count`` on are zero, and the block ignores them.
The groups of one packed beat belong to one transform block and follow one another in its coding order, so the flags are coded in the same order as from single-group beats and the rate is the same.
A run of more than 30 uncoded groups takes several packed beats, and a coded group always takes a single-group beat.
Group 0 lies where the single-group format has its group.

Order of beats
~~~~~~~~~~~~~~

The neighbor sends one CTU as a depth-first walk:

* a node marker opens each node, and a node marker closes it;
* between them come the node's headers (leaf candidates) and its split markers, in any order, except that a split's child nodes lie between its open and close markers;
* a split's markers enclose exactly its child nodes, four for QT, two for BT and three for TT;
* each candidate's payload beats follow its header, and beats of up to sixteen open candidates may be interleaved;
* payload beats may come after later headers and markers, the close markers of their own node and its ancestors included, but the depth-0 node close marker follows every payload beat of its CTU;
* a tag is free again once the last payload beat of its candidate has been sent.

The neighbor must keep three rules, and the block may stall the port for as long as it likes when one is broken:

1. The header of a candidate is sent only after the last payload beat of every candidate whose result decides the candidate's entry table (the candidates of the earlier children in the same split, of its node and of each ancestor at depths 1 and 2).
2. At most 4 x ``SLOTS`` candidates are open at once.
3. After the header of a candidate, at most 48 headers and markers are sent until its last payload beat has been sent.

Rule 3 is needed because the sequencer keeps markers and candidates in order in a queue of 64 entries, and its pools of open and unresolved nodes are finite (:doc:`spec`, section Sequencer operation).
With the three rules kept, the port never stays stalled for ever.
The block takes one beat in a cycle at most, and a marker or header may be held back until the tables and slots that it needs are free, or while the sequencer's queue of 64 events is full, which it empties at most one event every second cycle.

Decision records
----------------

One record leaves on ``dec_data`` for each closed node, in the order of the node close markers.
The record of the depth-0 node ends the CTU.
The block holds every record that it has released for the port in a buffer beside the pins, so ``dec_ready`` may stay 0 for any number of cycles without a record being lost.

.. table:: decision record

   ============ ======= =========================================================
   bits         name    meaning
   ============ ======= =========================================================
   [63:62]      kind    1 (node decision)
   [61:59]      depth   node depth
   [58:54]      x       as in the node marker
   [53:49]      y       as in the node marker
   [48:46]      lw      as in the node marker
   [45:43]      lh      as in the node marker
   [42:40]      choice  0 a leaf candidate, 1 to 5 a split type, 7 nothing coded
   [39:36]      tag     tag of the winning leaf candidate (0 unless choice is 0)
   [35:0]       cost    the node's best J, saturated at 2^36 - 1
   ============ ======= =========================================================

APB registers
-------------

The registers are 32 bits wide at word addresses.
Bits not listed read 0 and ignore writes.
Outside a core reset, a write to an RO register is ignored and ends without ``apb_pslverr``, and a read of ``INIT_DATA`` returns 0.
An access to any other address ends with ``apb_pslverr``.
Core-domain registers (all but ``STATUS``) are reached through a handshake to the ``clk`` domain, so ``apb_pready`` follows a few cycles of both clocks after ``apb_penable``.
While ``STATUS.core_reset`` reads 1, every access to a core-domain register, RO and WO ones included, ends with ``apb_pslverr`` in its first cycle, or in its second when it follows another access with no idle cycle, and a write then changes nothing.
An access that has reached the core before then either takes effect and ends normally, or ends with ``apb_pslverr`` and changes nothing, because the core refuses every request that it sees during its reset.
A core reset never lets a refused write take effect afterwards, so ``CTRL``, ``LAMBDA`` and ``INIT_INDEX`` read 0 after it unless a later write has ended normally.

.. table:: registers

   ======== ============== ====== ==========================================================
   address  name           access fields
   ======== ============== ====== ==========================================================
   0x000    ``CTRL``       RW     [0] ``enable``: candidates are taken; [1] ``hevc``: HEVC state model
   0x004    ``STATUS``     RO/W1C [0] ``busy`` (RO), [1] ``ctu_done`` (W1C), [3] ``core_reset`` (RO)
   0x008    ``LAMBDA``     RW     [23:0] λ, unsigned, 8 fraction bits
   0x00C    ``CTU_CYCLES`` RO     [17:0] cycle count of the last finished CTU
   0x010    ``INIT_INDEX`` RW     [8:0] entry that the next ``INIT_DATA`` write fills
   0x014    ``INIT_DATA``  WO     [31:0] initial state of entry ``INIT_INDEX``; the index then steps, from 511 to 0
   0x018    ``CTU_COUNT``  RO     [15:0] CTUs finished since the core reset, wrapping
   ======== ============== ====== ==========================================================

``STATUS`` is kept in the ``pclk`` domain: ``busy`` (registered once in the core domain) and ``core_reset`` arrive through two-flop synchronizers, and ``ctu_done`` is a sticky bit set at the end of each CTU by a toggle that the core flips again only after the ``pclk`` side has seen it, so no end is lost however close the ends come.
``busy`` is 1 from the taking of a depth-0 node open marker until the depth-0 record has been taken and every save and restore has ended.
A write of 1 to ``ctu_done`` clears it, and a set in the same cycle wins.
``core_reset`` rises two or three ``pclk`` edges after ``rst_n`` falls, and falls four or five ``pclk`` edges after the core's synchronized release; a core reset shorter than a ``pclk`` period still shows.
A read samples ``STATUS`` at the ``pclk`` edge that ends its setup phase.
A change of ``busy`` shows there when that edge comes at least 2 ``clk`` cycles and 4 ``pclk`` cycles after its cause.
A set of ``ctu_done`` shows when it comes at least 4 ``clk`` cycles and 5 ``pclk`` cycles after the depth-0 record is taken, or 8 ``clk`` cycles and 9 ``pclk`` cycles when another CTU ended in the 9 ``pclk`` cycles before.
``presetn`` does not reset the ``busy`` synchronizer, so the first access after it reads ``busy`` as it is. A CTU that ends while ``presetn`` is low does not set ``ctu_done``, and one that ends within 2 ``pclk`` cycles and 3 ``clk`` cycles after ``presetn`` rises may not.
A core reset does not clear ``ctu_done``, and a CTU whose depth-0 record is taken before ``dec_valid`` clears at a core reset still sets it.
B0 adds ``overrun`` at ``STATUS[2]`` (:doc:`spec`, section B0 changes), whose set shows when the sampling edge comes at least 1 ``clk`` cycle and 5 ``pclk`` cycles after a counter steps from 32,768 to 32,769, or 7 ``clk`` cycles and 9 ``pclk`` cycles when another counter stepped in the 9 ``pclk`` cycles before.

``CTRL``, ``LAMBDA`` and the initial-state registers may be written at any time, with these outcomes:

* ``CTRL`` writes that change ``hevc`` and ``INIT_DATA`` writes while ``busy`` is 1 end with ``apb_pslverr`` and change nothing. A ``CTRL`` write that keeps ``hevc`` is taken.
* A ``LAMBDA`` write takes effect at the next CTU's first beat; the CTU in flight keeps the λ that it started with.
* Clearing ``CTRL.enable`` stops the port before the write ends. The CTU in flight resumes when it is set again.
* ``INIT_DATA`` writes fill the table that depth 0 of the next CTU starts from. After a core reset that table is table 0.
  Each write is forwarded to the store at once; the 512 entries must be written in order (``INIT_INDEX`` 0 to 511) for the table to be whole.

Partition ports
---------------

Every output of a partition is driven by a register and every input other than the clock is captured by a register.
The scan pins and ``test_mode`` are the exceptions: ``scan_en`` and ``scan_in`` go to the scan flops and ``test_mode`` to the clock gates without a register.
A ready input steers only the load of the register that drives its valid, because that valid must fall or change in the cycle after a transfer.
``SLOTS`` is the lane's slot count, and slot numbers are 0 to ``SLOTS`` - 1.

.. table:: ``ctx_lane`` ports

   ========================== ===== ============================================================
   port                       dir   use
   ========================== ===== ============================================================
   ``clk``                    in    core clock
   ``rst_n``                  in    synchronized core reset, active low, timed as a ``clk`` input
   ``cfg_hevc``               in    HEVC state model; changes only while the lane is idle
   ``disp_valid``             in    message from the west (the top for lane 0, the lane before for the others)
   ``disp_data[255:0]``       in    message
   ``disp_out_valid``         out   the same message, registered once, to the lane to the east
   ``disp_out_data[255:0]``   out   message
   ``disp_credit_in[11:0]``   in    credits from the lane to the east (zero for lane 3)
   ``disp_credit[15:0]``      out   credits to the west: bits [3:0] this lane's slots, bits [15:4]
                                    ``disp_credit_in`` registered
   ``cfg_lane[1:0]``          in    the lane's own number, tied at the top
   ``res_valid``              out   result offered
   ``res_ready``              in    result taken
   ``res_kind[1:0]``          out   1 rate, 2 restored, 3 saved
   ``res_slot[2:0]``          out   slot
   ``res_tag[3:0]``           out   candidate tag (rate results)
   ``res_rate[39:0]``         out   rate in 1/32768 bit (rate results), or the slot's written blocks in
                                    bits [15:0] (saved results)
   ``restore_req``            out   restore request, one cycle
   ``restore_table[3:0]``     out   table to restore, with ``restore_req``
   ``restore_mask[15:0]``     out   blocks to restore, one bit a block, with ``restore_req``
   ``restore_valid``          in    restore beat
   ``restore_block[3:0]``     in    block of the restore beat
   ``restore_last``           in    last beat of the restore pass
   ``restore_data[127:0]``    in    restore beat data
   ``save_req``               out   save request, one cycle
   ``save_table[3:0]``        out   table to save into, with ``save_req``
   ``save_grant``             in    save may start, one cycle
   ``save_valid``             out   save beat
   ``save_data[127:0]``       out   save beat data
   ``scan_en``                in    scan shift enable
   ``test_mode``              in    test mode
   ``scan_in[1:0]``           in    scan chains
   ``scan_out[1:0]``          out   scan chains
   ========================== ===== ============================================================

.. table:: ``ctx_store`` ports (lane l uses bits of its own index)

   ========================== ===== ============================================================
   port                       dir   use
   ========================== ===== ============================================================
   ``clk``                    in    core clock
   ``rst_n``                  in    synchronized core reset, active low, timed as a ``clk`` input
   ``restore_req[3:0]``       in    bit l: lane l's request
   ``restore_table[15:0]``    in    bits [4l+3:4l]: lane l's table
   ``restore_mask[63:0]``     in    bits [16l+15:16l]: lane l's blocks
   ``restore_valid[3:0]``     out   bit l: a beat for lane l
   ``restore_block[15:0]``    out   bits [4l+3:4l]: the block of lane l's beat
   ``restore_last[3:0]``      out   bit l: the last beat of lane l's pass
   ``restore_data[511:0]``    out   bits [128l+127:128l]: lane l's beat
   ``save_req[3:0]``          in    bit l: lane l's request
   ``save_table[15:0]``       in    bits [4l+3:4l]: lane l's table
   ``save_grant[3:0]``        out   bit l: lane l may start
   ``save_valid[3:0]``        in    bit l: lane l's beat
   ``save_data[511:0]``       in    bits [128l+127:128l]: lane l's beat
   ``init_valid``             in    initial-state write
   ``init_table[3:0]``        in    table written
   ``init_entry[8:0]``        in    entry written
   ``init_data[31:0]``        in    state
   ``scan_en``                in    scan shift enable
   ``test_mode``              in    test mode
   ``scan_in[1:0]``           in    scan chains
   ``scan_out[1:0]``          out   scan chains
   ========================== ===== ============================================================

Dispatch bus
~~~~~~~~~~~~

The top sends one message a cycle on a bus that passes through the four lanes.
It enters lane 0 at its west edge, and each lane captures ``disp_valid`` and ``disp_data`` in registers that also drive its ``disp_out_valid`` and ``disp_out_data``, so lane l sees a message l cycles after lane 0.
A lane takes the messages whose ``lane`` field equals ``cfg_lane`` and passes every message on unchanged.
The bus has no ready.
The top sends a ``BEAT`` only against a credit of its slot, and the other messages need none.

.. table:: message on ``disp_data``

   ============ ======= ============================================================
   bits         name    meaning
   ============ ======= ============================================================
   [255:254]    kind    0 ``BEAT``, 1 ``START``, 2 ``RESTORE``, 3 ``SAVE``
   [253:252]    lane    the lane that takes the message
   [251:250]    slot    ``BEAT``, ``START``, ``SAVE``: the slot
   [249:0]      payload ``BEAT``: bits [249:0] of the candidate's payload beat;
                        commands: the arguments below, other bits zero
   ============ ======= ============================================================

.. table:: command arguments in the payload

   ============ ======= ============================================================
   bits         name    meaning
   ============ ======= ============================================================
   [3:0]        tag     ``START``: the candidate's tag
   [3:0]        table   ``SAVE``: destination table
   [23:20]      table   ``RESTORE``: source table
   [19:16]      mask    ``RESTORE``: the slots to load, one bit a slot
   [15:0]       blocks  ``RESTORE``: the 8-word blocks that the restore must write
                        beside those that its slots have written, all ones for a
                        whole table
   ============ ======= ============================================================

Each slot keeps a mask of the blocks that its bins have written since its last restore began, and a restore clears the masks of its slots when it begins.
The lane asks the store for ``blocks`` ORed with the masks of the slots that the ``RESTORE`` names (see Save and restore links).
A slot whose table differs from the source table only in blocks that the slot wrote therefore needs a ``RESTORE`` with ``blocks`` 0.

A slot takes its commands in order:

1. ``RESTORE`` (optional) loads the slot's context table from a table of the store.
2. ``START`` begins a candidate. The slot's rate is cleared.
3. ``BEAT`` gives a payload beat. The slot codes its bins once its ``RESTORE`` has finished.
4. After the beat whose ``last`` bit is 1, the slot returns a rate result.
5. ``SAVE`` (optional) copies the slot's table into a table of the store, and the slot is then free.

``RESTORE`` may name a slot only after that slot's rate result, and after its ``SAVE`` command if it gets one.
A ``RESTORE`` with no slot in its mask is ignored.

Each slot buffers three payload beats.
Each time a slot frees a buffer entry, the lane pulses the slot's bit of ``disp_credit`` for one cycle.
Credits of the lanes to the east pass west through one register in each lane, so lane 0's ``disp_credit`` carries lane l's slots in bits [4l+3:4l].
The top holds a count for each slot, which is 3 after reset, falls with each ``BEAT`` sent to the slot and rises with each credit.

``START``, ``RESTORE`` and ``SAVE`` need no credit.
A slot is named by at most one ``RESTORE`` that has not returned its ``restored`` result.
It reaches its next ``SAVE`` only by coding a candidate, which waits until the save before has read word 127 and so has left the queue.
A lane therefore never holds more than four queued restores and four queued saves, and its queues of four each, beside the restore and the save in progress, cannot overflow.

A slot codes no bin from the taking of a ``RESTORE`` that names it until the last beat of its pass has reached the lane.
Once a slot is idle, it also codes no bin from the taking of its ``SAVE`` until the save has read word 127.
A ``START`` and its beats may therefore follow a ``SAVE`` into the same slot at once.

Results on ``res_`` leave in the order in which they happen.
A rate happens when its slot offers it, a ``restored`` result when the beat with ``restore_last`` is written or dropped, and a ``saved`` result when the last save beat leaves the lane.
Results that happen in the same cycle leave lower slot first, and for one slot in the order rate, ``restored``, ``saved``.
``res_tag`` and ``res_rate`` are 0 in ``restored`` results.
A ``saved`` result has ``res_tag`` 0 and carries in ``res_rate[15:0]`` the slot's written mask as it stood when the save began, with bits [39:16] 0.
The saved table differs from the source of the slot's last restore only in those blocks.
A restore or a save does not begin while a result of its kind for one of its slots still waits for the port, so a held ``res_ready`` can delay the links but loses no result.
A ``RESTORE`` with several slots in its mask loads them together from one pass of the store and returns one ``restored`` result for each slot.
When a restore begins, the lane also serves in the same pass every later ``RESTORE`` in its queue from the same table, with the union of their blocks, unless a save of one of that ``RESTORE``'s slots is still to read its table.
Every slot of such a pass is written with every block of the union.
While a save of the first ``RESTORE``'s slots is still reading, a later one joins only if the union leaves out no more blocks below its highest block than the first one's mask did, so that the hold of Save and restore links still covers the save.

Save and restore links
~~~~~~~~~~~~~~~~~~~~~~

A table moves as beats of 128 bits in word order.
Beat w holds word w, which is entries 4w to 4w+3, entry 4w+k in bits [32k+31:32k].
The 128 words form 16 blocks of eight, block b holding words 8b to 8b+7.

Restore.
The lane raises ``restore_req`` for one cycle with ``restore_table`` and ``restore_mask``, in which bit b asks for block b.
The store answers with a pass of eight beats for each block of the pass, in ascending block order, on consecutive cycles.
``restore_valid`` is high with each beat, ``restore_block`` gives its block, and ``restore_last`` marks the last beat of the pass.
Beat i of block b is word 8b+i.
A lane has at most one restore outstanding.
With no other stream on the store's macros, the first beat leaves the store's output register at the fourth edge after the lane's request edge, so that the lane writes or drops the last beat of a pass of k blocks at edge 8k + 5 (133 for the whole table).

Requests for one table that the store captures at one edge share a pass, and a later request joins a waiting pass of its table up to the cycle in which the pass begins.
A shared pass carries the blocks of all its requests, and every lane in it receives every beat.
The lane writes the blocks of its own mask into each slot that it restores, drops the other beats, and returns its ``restored`` results after the beat with ``restore_last``.
A request that arrives after its pass has begun waits for the next pass.
The store takes a request with an empty mask as one for block 0, so that the lane still receives a pass of eight beats, writes none of them, and returns its results after the last.

Save.
The lane raises ``save_req`` for one cycle with ``save_table``.
The store raises ``save_grant`` for one cycle when it can take the stream, and the lane then sends 128 beats on consecutive cycles, with ``save_valid`` high with each, the first within eight cycles of the grant.
A lane has at most one save outstanding.

A restore and a save on one table never overlap in the store.
A save into a table that a restore pass is reading is granted after the pass ends, and a restore of a table that is being saved begins after the save's last write.
The sequencer never asks for either.

In a slot, a save reads word w before a restore that follows it writes word w.
The lane holds a restore into a slot until that slot's save has read word 8g, where g is the number of blocks below the highest block of the restore's mask that the mask leaves out.
A mask that holds every block from 0 up to its highest, the whole table among them, has g = 0, so the restore waits for the save's read of word 0, and both then advance one word a cycle.
Each block left out ahead of block b brings the beats of block b eight cycles earlier, so the beat of word w is written at least w - 8g + 6 edges after the request edge.
The save reads word w at edge w after its read of word 0, and the hold therefore keeps every write at least seven edges behind the read of its word.

Initial states
~~~~~~~~~~~~~~

``init_valid`` writes ``init_data`` into entry ``init_entry`` of ``init_table``.
Writes come at most once in four cycles, for entries 0 to 511 in order, and only while no save or restore is in progress.
The store gathers the 32 entries of one macro word before it writes the word, so an incomplete table leaves its last words unwritten.

Configuration
~~~~~~~~~~~~~

``cfg_hevc`` is ``CTRL.hevc``, carried from the APB registers to every lane through a register at each end.
