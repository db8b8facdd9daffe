Crossbill-MFIB interface
========================

The block takes one request a clock on a 192-bit valid-only bus from the parser and
answers on a 192-bit valid-only bus to the replication engine. Neither bus has
backpressure. Every request that is answered is answered exactly 14 cycles after the cycle
in which its ``req_valid`` was high, and responses leave in request order. A write that is
executed has no response, and its response slot stays empty (``rsp_valid`` low).

All ports are sampled and driven on the rising edge of ``clk``. In this document, the
*edge of a request* is the edge that captures it in the request register, at the end of
the cycle in which ``req_valid`` is high. Edge *n + k* is stage *k* of that request.

Ports
-----

Top level (``mfib``)
~~~~~~~~~~~~~~~~~~~~

============= ===== ===== ========================================================
Port          Width Dir   Function
============= ===== ===== ========================================================
clk           1     in    functional clock, 1.30 GHz (1.35 GHz in revision B)
scan_clk      1     in    scan shift clock, 100 MHz, asynchronous to ``clk``
rst_n         1     in    reset, active low, asynchronous to ``clk``
test_mode     1     in    static; 1 selects ``scan_clk`` and holds the internal reset inactive
scan_en       1     in    scan shift enable
scan_in       40    in    scan chain inputs; [31:0] partition chains, [39:32] top chains
scan_out      40    out   scan chain outputs, numbered as ``scan_in``
req_valid     1     in    request valid
req_data      192   in    request
rsp_valid     1     out   response valid
rsp_data      192   out   response; all zero when ``rsp_valid`` is low
============= ===== ===== ========================================================

Search partition (``mfib_part``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ===== ========================================================
Port          Width Dir   Function
============= ===== ===== ========================================================
clk           1     in    clock (``scan_clk`` in shift mode)
rst_n         1     in    synchronous reset from the top, active low
scan_en       1     in    scan shift enable
scan_in       8     in    scan chain inputs
scan_out      8     out   scan chain outputs
cmd_valid     1     in    command valid
cmd_sel       1     in    this partition is addressed by the configuration command
cmd_op        3     in    command code
cmd_index     10    in    {bucket[5:0], slot[3:0]}, or the pivot index in [5:0]
cmd_data      160   in    lookup key in [71:0], or write data
rtn_hit       1     out   a bucket entry matched
rtn_prio      13    out   priority of the winning entry
rtn_id        10    out   {bucket[5:0], slot[3:0]} of the winning entry
rtn_err       1     out   the searched bucket holds a valid entry with bad parity
rtn_rd_data   160   out   configuration read data; all zero unless a read answers
============= ===== ===== ========================================================

A command presented in cycle *t* returns its ``rtn_`` outputs in cycle *t* + 7, from the
partition's output registers. ``rtn_hit``, ``rtn_prio``, ``rtn_id`` and ``rtn_err`` are
zero in every cycle that does not carry a lookup's result, and ``rtn_rd_data`` is zero in
every cycle that does not carry this partition's read data. ``rtn_prio`` and ``rtn_id`` are
zero when ``rtn_hit`` is low.

====== ============ ==================================================================
cmd_op Command      Acts when
====== ============ ==================================================================
0      lookup       ``cmd_valid``, in every partition; ``cmd_sel`` is ignored
1      entry write  ``cmd_valid`` and ``cmd_sel``
2      entry read   ``cmd_valid`` and ``cmd_sel``
3      pivot write  ``cmd_valid`` and ``cmd_sel``
4      pivot read   ``cmd_valid`` and ``cmd_sel``
5-7    none         never
====== ============ ==================================================================

For an entry write, ``cmd_data`` is {parity inversion[1:0], entry[157:0]}. For a pivot write
it is the pivot in [80:0]. An entry read returns the stored 160-bit entry, parity bits
included, and a pivot read returns {valid, mask, value} in [80:0], zero-extended. No
command may be presented in the cycle after one with ``cmd_valid`` high and ``cmd_op`` 1,
whatever ``cmd_sel``. No entry command may carry a slot at or above ``ENTRIES_PER_BUCKET``,
and the top refuses such requests. The top sends no command until the partition's bucket
sweep after reset has ended.

The partition registers ``rst_n`` once at its pin. While that register is low, the pivot
valid bits and every stage's valid bit are cleared and the macros are neither read nor
written. In the 64 cycles after it goes high, the partition writes zeros to bucket words 0
to 63, one a cycle. ``rst_n`` must be low for at least 2 cycles. A pivot's mask and value
are not reset, so after reset a pivot read returns valid 0 and a mask and value that are
unknown until the pivot is written.

Bucket macro activity
~~~~~~~~~~~~~~~~~~~~~

The bucket word of 2,560 bits is striped over the ten bucket macros, macro *m* holding bits
256\ *m* to 256\ *m* + 255. An entry therefore lies in one or two macros.

==== ====== ==== ======
Slot Macros Slot Macros
==== ====== ==== ======
0    0      8    5
1    0, 1   9    5, 6
2    1      10   6
3    1, 2   11   6, 7
4    2, 3   12   7, 8
5    3      13   8
6    3, 4   14   8, 9
7    4      15   9
==== ====== ==== ======

A macro samples its chip enable and write enable at the rising edge that ends the cycle in
which they are asserted. The chip enable of a macro is asserted in a cycle when a row below
gives that macro and that cycle, and in no other cycle. The rows give the cycle for a
command presented in cycle *t*, and for the sweep after reset.

====================== ================ =================== ================================
Cause                  Cycle            Macros              Access
====================== ================ =================== ================================
lookup that matches a  *t* + 2          all ten             read of the bucket of the lowest
valid pivot                                                 matching pivot
entry read             *t* + 2          those with the slot read of bucket ``cmd_index[9:4]``
entry write            *t* + 2          those with the slot read of bucket ``cmd_index[9:4]``
entry write, idle slot *t* + 3          those with the slot write of the read word merged
                                                            with the new entry
bucket sweep           each of the 64   all ten             write of zeros to words 0 to 63,
                       cycles after the                     in order
                       reset register
                       goes high
====================== ================ =================== ================================

The write enable is asserted only in the cycles of the two write rows. Entry reads and
writes count only when ``cmd_sel`` is high, while a lookup counts whatever ``cmd_sel`` is.
A lookup that matches no valid pivot, a pivot write, a pivot read and codes 5 to 7 enable
no macro, and the slot field of ``cmd_index`` enables nothing in any other command or in an
empty cycle. While the reset register is low, no enable is asserted. A command enables
nothing if that register is low in any cycle from *t* to the cycle of its row. A reset in
the sweep ends it, and the sweep starts again from word 0 when the register goes high.

The bucket data register holds 2,560 bits behind ten clock gates, one for each macro, which
share one enable. It loads at the rising edge that ends cycle *t* + 3 for a lookup that
matches a valid pivot and for an entry read, when the reset register is high in cycles *t*
to *t* + 2. It loads whole, so an entry read loads the outputs of all ten macros although it
uses only the slot's bits. The register holds its value at every other edge, so entry
writes, pivot commands, lookups that match no pivot and the sweep never load it. With
``scan_en`` high the clock gates are open, and the register is clocked at every edge.

Request
-------

============ =============================================================
Bits         Field
============ =============================================================
[191:188]    opcode
[187:172]    tag, returned in the response
[171:160]    lookup: ingress interface; configuration: address
[159:158]    configuration write: parity inversion (error injection)
[157:0]      configuration write: write data
[71:0]       lookup: key, {VRF[7:0], source[31:0], group[31:0]}
============ =============================================================

Bits that an opcode does not name are ignored.

====== ===================== ========================================== ========
Opcode Request               Address                                    Response
====== ===================== ========================================== ========
0      lookup                none                                       lookup
1      entry write           {partition[1:0], bucket[5:0], slot[3:0]}   none
2      entry read            {partition[1:0], bucket[5:0], slot[3:0]}   read
3      pivot write           {partition[1:0], ignored[3:0], pivot[5:0]} none
4      pivot read            {partition[1:0], ignored[3:0], pivot[5:0]} read
5      overflow entry write  {ignored[7:0], index[3:0]}                 none
6      overflow entry read   {ignored[7:0], index[3:0]}                 read
7      result write          entry ID[11:0]                             none
8      result read           entry ID[11:0]                             read
9      overflow result write {ignored[7:0], index[3:0]}                 none
10     overflow result read  {ignored[7:0], index[3:0]}                 read
11-15  reserved              none                                       error 1
====== ===================== ========================================== ========

Odd opcodes from 1 to 9 are the writes.

Response
--------

============ ================================================================
Bits         Field
============ ================================================================
[191:188]    kind: 1 lookup, 2 read data, 3 error
[187:172]    tag of the request
[171]        lookup: hit
[170]        lookup: RPF pass
[169]        lookup: parity error
[168:156]    lookup: entry ID
[155:132]    lookup: replication pointer
[159:0]      read data: the word read, zero-extended
[171:168]    error: code
============ ================================================================

Bits that a kind does not name are zero.

==== ================ ===============================================================
Code Error            Cause
==== ================ ===============================================================
1    reserved opcode  opcode 11 to 15
2    idle slot        the request follows an executed write in the next cycle
3    not ready        the request came before the bucket sweep after reset had ended
4    bad address      the slot field is not below ``ENTRIES_PER_BUCKET`` (entry and result requests)
==== ================ ===============================================================

Where several causes hold, the first in this order gives the code: not ready, idle slot,
reserved opcode, bad address. A request that gets an error response, a write included, is
not executed, so it changes no table. Code 4 applies to opcodes 1, 2, 7 and 8. At the built
size of 16 entries a bucket it cannot occur.

Tables
------

Bucket entry
~~~~~~~~~~~~

An entry is 160 bits. Write data gives bits [157:0], and the parity bits are computed by the
partition and inverted where the request's parity inversion bit is set.

========== ==============================================================
Bits       Field
========== ==============================================================
[71:0]     value, laid out as the key
[143:72]   mask; a one compares the key bit
[156:144]  priority; the higher wins
[157]      valid
[158]      p0 = XOR of [78:0], XOR parity inversion [0]
[159]      p1 = XOR of [157:79], XOR parity inversion [1]
========== ==============================================================

The parity of an entry is good when both stored parity bits equal the XOR of their halves.
An entry matches a key when it is valid, its parity is good and
``(key ^ value) & mask`` is zero. A valid entry with bad parity never matches.

Overflow entries have the same format and rules. Entry *k* of a bucket is bits 160*k* to
160*k* + 159 of the bucket word.

Pivot
~~~~~

======= ===========================
Bits    Field
======= ===========================
[39:0]  value
[79:40] mask; a one compares the bit
[80]    valid
======= ===========================

A pivot compares the 40-bit pivot key {VRF, group[31:16], source[31:16]}, which is
{key[71:64], key[31:16], key[63:48]}. It matches when it is valid and
``(pivot key ^ value) & mask`` is zero. Pivots carry no parity.

Result word
~~~~~~~~~~~

A result word holds 76 bits of data and two parity bits. Write data gives the data in
[75:0].

========== ==============================================================
Data bits  Field
========== ==============================================================
[12:0]     interface 0: {valid, interface[11:0]}
[25:13]    interface 1
[38:26]    interface 2
[51:39]    interface 3
[75:52]    replication pointer
========== ==============================================================

The stored word is {p1, data[75:38], p0, data[37:0]}, 78 bits, with p0 the XOR of
data[37:0] and p1 the XOR of data[75:38], each XOR the matching parity inversion bit. Its
parity is good when both parity bits equal the XOR of their halves. A read returns the
stored word in [77:0]. The result of partition entry ID *i* is word *i*. Overflow results
have the same format.

Lookup
------

A lookup computes its response from the tables as they stand after every request that
came before it.

1. In each partition, the pivot key is compared with the 64 pivots, and the lowest
   matching index *b* selects bucket *b*. A partition with no matching pivot returns no
   hit and no parity error, whatever bucket 0 holds.
2. In the selected bucket, the matching entry with the highest priority wins, and a tie
   goes to the lower slot. The partition's winner has the entry ID
   {partition[1:0], bucket[5:0], slot[3:0]}, with bit 12 zero.
3. Among the 16 overflow entries, the matching entry with the highest priority wins, and a
   tie goes to the lower index. Its entry ID is {1, 8'b0, index[3:0]}.
4. Of the up to five winners, the one with the highest priority wins, and a tie goes to
   the lower entry ID. A tie between partitions is therefore won by the lower partition,
   and any tie with the overflow table is lost by the overflow entry.
5. On a hit, the result word of the winning entry ID is read: result word ID[11:0], or
   overflow result ID[3:0].

========== ===========================================================================
Field      Value
========== ===========================================================================
hit        some entry matched
RPF pass   hit, the result's parity is good, and one of the four interface fields is
           valid and equal to the request's ingress interface
parity     hit with a result word of bad parity, or a valid entry with bad parity in a
error      searched bucket (the bucket selected in any partition) or among the overflow
           entries
entry ID   the winner's ID; zero on a miss
pointer    the result word's replication pointer on a hit, even with bad parity; zero on
           a miss
========== ===========================================================================

Configuration
-------------

A write takes effect for every later request. A read returns the word as it stands after
every earlier write. An entry write to a bucket rewrites the whole bucket word by
read-modify-write, and leaves the other entries of the bucket unchanged. Entry and pivot
reads and writes go only to the addressed partition.

The parser leaves the cycle after each write empty. A request in the cycle after an
executed write is not executed and gets the idle-slot error. A write that is refused is
not executed, so the cycle after it is free.

Requests that meet on one resource
----------------------------------

Requests are executed one at a time in arrival order, so for any two requests on the same
table word the later one sees the earlier one's effect. In particular:

* an entry write and a lookup of the same bucket: a lookup in the cycle after the write
  gets the idle-slot error; a lookup two or more cycles after sees the new entry, and one
  before it sees the old bucket;
* a write then a read of the same word: the read returns the new word;
* two entry writes to one bucket, two cycles apart: both entries are kept;
* a result write and a lookup that hits that entry: the lookup sees the new result if it
  comes after the write;
* equal priorities in several partitions and the overflow table: the lowest entry ID wins,
  as in the lookup rules above.

Reset
-----

``rst_n`` is asynchronous at the pin and is synchronized inside. It must stay low for at
least 8 cycles of ``clk``, with ``clk`` running. Below, edge R1 is the first edge of
``clk`` that samples ``rst_n`` high, and edge F1 the first that samples it low; when
``rst_n`` changes close to an edge, that edge or the next one can be the first.

Entering reset:

* responses loaded into the response register at edges F1 to F1 + 2 still appear;
* from edge F1 + 3 the block is in reset: ``rsp_valid`` is low, every request in flight is
  lost, and requests are discarded;
* a result write whose stage-11 edge is F1 + 2 or earlier has been done; a later one is
  lost. Result words and overflow results keep their contents over reset.

In reset, the valid bits of all pivots and overflow entries are cleared. The other bits of
an overflow entry are kept, so an overflow entry read after reset returns the old word with
valid 0, and its parity bit p1 no longer checks until the entry is written again. Such an
entry never matches and never sets the parity-error flag, since it is not valid.

A write is done when its table is written at edge F1 + 2 or earlier, and lost when that edge
is later. The table edges are: overflow entry writes at stage 2, result and overflow
result writes at stage 11. A pivot write captured at edge F1 + 2 or earlier writes the
pivot's mask and value, and reset then clears its valid bit. Entry writes in flight do not
matter, because the bucket sweep follows.

Leaving reset:

* requests captured at edges R1 to R1 + 2 are discarded without a response;
* requests captured at edges R1 + 3 to R1 + 82 are answered with the not-ready error,
  while each partition writes zeros to its 64 bucket words;
* requests from edge R1 + 83 on are executed. The first lookup finds no valid pivot and
  misses.

The parser is expected to send nothing in the first 8 cycles after ``rst_n`` rises.

Result words, overflow results, overflow entries and the mask and value of pivots are
undefined from power-up until written. Software writes a result word before the entry
that points to it. The outputs are undefined until edge F1 + 3 of the first reset.

``test_mode`` holds the internal reset inactive. To leave scan shift mode, ``scan_en`` and
then ``test_mode`` are lowered, and ``rst_n`` is then held low for at least 8 cycles. Shift
can write any table, the result macros included, so after shift every table is undefined
until written.

Scan
----

In shift mode ``test_mode`` and ``scan_en`` are high and ``scan_clk`` clocks every
register. Chains are balanced, at most 1,600 flops long, and their scan flops have an
inverted output and each flop's output feeds the next one's scan input directly, so a chain
of an odd number of flops shifts out the complement of what it was given. Each partition has 8 chains on
top ports [8p + 7 : 8p], and the top's own 8 chains are on [39:32].
