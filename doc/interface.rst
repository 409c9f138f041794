.. ============================================================================
.. interface.rst : ports, packets, registers and ordering
.. ============================================================================

==========================================
Bannerfish-TLB interface specification
==========================================

1 Ports
=======

The block has four client ports, one walk port to the system MMU, clocks,
resets and test pins. Client ports are on ``clk_core`` and the walk port on
``clk_walk``. The ports are given in the following table, where P is 0 to 3.

=======================  ===  =====  ========================================
Port                     Dir  Width  Meaning
=======================  ===  =====  ========================================
clk_core                 in   1      core clock, 1.125 GHz
clk_walk                 in   1      walk port clock, 800 MHz
rst_core_n               in   1      core reset, asynchronous, active low
rst_walk_n               in   1      walk reset, asynchronous, active low
clientP_req_valid        in   1      request valid
clientP_req_ready        out  1      request ready
clientP_req_data         in   64     request packet
clientP_rsp_valid        out  1      response valid
clientP_rsp_ready        in   1      response ready
clientP_rsp_data         out  96     response packet
walk_req_valid           out  1      walk request valid, one credit each
walk_req_data            out  38     walk request
walk_crd_return          in   1      one credit returned in this cycle
walk_fill_valid          in   1      walk fill valid
walk_fill_data           in   100    walk fill
walk_link_up             out  1      the link is up
test_mode                in   1      test mode
scan_en                  in   1      scan shift enable
scan_in                  in   3      chains 0 and 1 on clk_core, 2 on clk_walk
scan_out                 out  3      chain outputs
=======================  ===  =====  ========================================

Both client channels follow the valid/ready rule: a transfer takes place in
a cycle in which valid and ready are both high, and valid with its data
stays unchanged until then. ``clientP_req_ready`` and ``clientP_rsp_valid``
come from registers and change only after a rising edge of ``clk_core``, in
reset too. ``test_mode`` and ``scan_en`` are 0 in functional operation.

2 Request packets
=================

Every request carries a 4-bit tag. A client keeps at most 16 requests in
flight and never reuses a tag before its response has been transferred. The
fields of ``clientP_req_data`` are given in the following table.

=======  =========  ============================================================
Bits     Field      Meaning
=======  =========  ============================================================
63:62    opcode     0 lookup, 1 descriptor write, 2 invalidate, 3 status read
61:60    zero
59:56    tag
55:52    select     descriptor (lookup, descriptor write, invalidate by
                    surface); slice 0 to 7 or 8 for the top (status read)
51:48    field      descriptor field (descriptor write); bit 48 set selects
                    invalidation of one surface, clear of all (invalidate)
47:0     value      byte offset (lookup), field value (descriptor write)
=======  =========  ============================================================

Fields that an opcode does not use are ignored.

A lookup of a descriptor that is not valid returns a response with both
fault bits set and no lookup is made. Lookahead pairs are formed inside the
block and return nothing.

3 Response packets
==================

Every request returns one response with its tag. Responses of one port can
return in any order. The fields of ``clientP_rsp_data`` are given in the
following table.

=======  ==================  ====================================================
Bits     Lookup              Other requests
=======  ==================  ====================================================
95:92    tag                 tag
91       pixel fault         zero
90       header fault        zero
89:62    pixel PPN           zero
61:34    header PPN          zero
33:0     compression state   zero, or the status word in 63:0 for a status read
=======  ==================  ====================================================

A faulted half returns its fault bit set and its PPN as zero, and a faulted
pixel half returns a compression state of zero.

4 Registers
===========

4.1 Surface descriptors
-----------------------

The block holds 16 surface descriptors, written by descriptor write packets
and not readable. A descriptor's number is the surface id of every
translation loaded for it. The fields are given in the following table.

=====  ================  ===================================================
Field  Value bits        Meaning
=====  ================  ===================================================
0      47:12             pixel base VPN; bits 11:0 are ignored
1      47:12             header base VPN; bits 11:0 are ignored
2      3:0               ratio: header offset = pixel offset >> ratio
2      7:4               lookahead distance in pages, 0 for none
2      8                 descriptor valid
=====  ================  ===================================================

A write to fields 3 to 15 changes no descriptor.

Reset clears every valid bit. A descriptor write applies to lookups
accepted after its accepting cycle (section 6), and a lookup accepted
earlier, replays included, keeps the pages formed from the old value. A
write does not invalidate any translation, so software invalidates the
surface when a mapping changes.

4.2 Status words
----------------

A status read returns the status word of one slice (select 0 to 7) or of the
top (select 8). The slice's word is given in the Bannerfish-TLB
specification, section Status. The top's word is given in the following
table.

=======  ===============================================================
Bits     Field
=======  ===============================================================
4:0      walk credits available; zero while bit 5 is low
5        walk link up, as seen on clk_core
10:6     fill places reserved (walks sent whose fill has not left the fill FIFO)
63:11    zero
=======  ===============================================================

A select above 8 returns a word of zero.

Bit 0 of a slice's word differs between the revisions, as given in the
following table.

========  ==========================================================
Revision  Slice status bit 0
========  ==========================================================
A0        reads 0
B0        header-fault flag of the slice
========  ==========================================================

In B0 each lookup response with a header fault and a good pixel half (bits
91:90 equal to 01) sets the header-fault flag of the pair's home slice. The
home slice is the slice of the pixel page, or the slice of the header page
when the pixel half came from the port's hold register, with slice =
VPN[2:0] XOR VPN[5:3]. A response with both fault bits set, including that
of a lookup of a descriptor that is not valid, sets no flag, and neither
does a lookahead pair.

A status read of the slice that returns the flag set also clears it, so a
later read returns it set only for a header fault after that sample, and
several faults between two reads are returned as one. A read whose sample
precedes the flag's setting returns it clear and leaves it set for the next
read. Descriptor writes and invalidations leave the flag as it is. A core
reset clears every flag, and a walk reset alone does not change them.

5 Walk port
===========

The walk port is a credit link on ``clk_walk``. The block sends a request
only with a credit in hand. The MMU answers each request with exactly one
fill, in any order, and at most one fill a cycle. The walk request and fill
fields are given in the following tables.

=======  ======================================================
Bits     walk_req_data
=======  ======================================================
37       class: 0 demand, 1 lookahead
36       kind: 0 pixel page, 1 header page
35:0     VPN
=======  ======================================================

=======  ======================================================
Bits     walk_fill_data
=======  ======================================================
99       kind, as in the request
98:63    VPN, as in the request
62       fault
61:34    PPN
33:0     compression state of a pixel page; zero for a header
=======  ======================================================

The MMU holds a request queue and returns one credit, by a one-cycle pulse of
``walk_crd_return``, each time it takes a request from that queue. After
``walk_link_up`` rises it returns its initial credits, at most 16. Credits do
not cover fills, which need no ready because the block reserves a place for
each fill before it sends the walk.

The block keeps credits for demand walks, as given in the following table,
where a credit is unused if the MMU has returned it and no request has taken
it. Because the block counts returned credits only after they cross to
``clk_core``, a request may wait longer than the table requires, but it
never leaves with fewer unused credits.

========  ==========================================================
Revision  Walk request sent
========  ==========================================================
A0        demand or lookahead, with at least one unused credit
B0        demand with at least one unused credit, lookahead with at
          least three
========  ==========================================================

In B0 an MMU that returns fewer than three initial credits never receives a
lookahead walk, so each lookahead miss waits in its slice until a demand
miss on its page raises its class, and such misses hold at most half of each
miss table.

``walk_link_up`` is low while the link is being cleared, which starts a few
cycles after either reset is asserted (section 7.4 gives the edges), and
until the link comes up again. At power-up ``walk_link_up`` and ``walk_req_valid`` are unknown until the
first rising edge of ``clk_walk`` after ``rst_walk_n`` falls, or the seventh
after ``rst_core_n`` falls, so the MMU must ignore the port until it has seen
``walk_link_up`` low after that edge. While ``walk_link_up`` is low the MMU must send no fill and no credit, and when it
falls the MMU drops every walk of the block, sends no fill for it, and
starts again from no credits. The block sends every walk again that had no
fill when the link went down.

6 Ordering and contention
=========================

Requests can meet on one page, entry or resource. The outcome of each case is
given in the following table. Where the table says the order is free, the
bench accepts any of the outcomes named.

=====================================  =======================================
Case                                   Outcome
=====================================  =======================================
Two ports look up one page in the      both are served; the slice takes one
same cycle                             lookup a cycle, the other waits by the
                                       rotating priority
Two misses on one page from            one walk; each port waits in its own
different ports                        pair-tracking entry
Several misses of one port on the      one pair-tracking entry with one tag
same two pages                         bit each; order of their responses free
A lookup and a fill on one page        the lookup hits if the fill is on the
                                       bus in its cycle 3 or earlier, else it
                                       is recorded and completes from the fill
A lookup and a fill on one set         the set holds one slot a cycle; the
                                       lookup sees either the old set or the
                                       written one, and hits the filled entry
                                       in between
Requests from one port                 taken in order; responses free
A descriptor write and a lookup        a lookup accepted in a later cycle, on
                                       any port, sees the new value; one
                                       accepted in the same cycle on another
                                       port sees the old value
Descriptor writes to one field from    the highest-numbered port's value is
two ports in one cycle                 kept
Invalidations from several ports       applied one a cycle by the rotating
                                       priority; each is acknowledged after it
                                       is applied
An invalidation and a lookup or walk   a pair accepted before the
in flight                              acknowledgement may return the old
                                       translation; a pair accepted after it
                                       never returns a translation walked
                                       before it
A status read and other traffic        the word is sampled in the read's slot
A header fault and a status read of    B0: a read accepted after the lookup's
its home slice                         response was transferred returns the
                                       flag set, unless an earlier read
                                       returned it; a read accepted before
                                       may return it set or clear
A miss with the miss table full        the demand pair is replayed until an
                                       entry frees, and its walk is sent
                                       within a bound that other slices'
                                       misses do not lengthen; the lookahead
                                       pair is dropped
A lookahead miss in a slice whose      not recorded; the lookahead pair is
lookahead misses hold four of its      dropped
eight miss-table entries
A demand miss with no pair-tracking    replayed
entry free
A fill for a page with no walk         not allowed (section 5)
=====================================  =======================================

7 Reset
=======

7.1 Core reset
--------------

Every client port drops ``req_ready`` and ``rsp_valid`` after the first or
the second rising edge of ``clk_core`` after ``rst_core_n`` falls, and holds
them low until the fifth rising edge after its release. A transfer on the
edge before they drop is lost with the rest of the port's state. Meanwhile the core domain's state is cleared: descriptors,
translations, pair-tracking entries, miss tables, response buffers and the
core side of the walk link. Responses still in the buffers are lost, and the
client must drop the requests that it has in flight. Counting the first
rising edge of ``clk_core`` after the release as the first, ``req_ready``
rises on the fifth edge at every port, and a request is accepted on the
sixth. The release is taken to meet the recovery time of the reset
synchroniser before the first edge.

7.2 Walk reset
--------------

While ``rst_walk_n`` is low the walk side of the link is cleared,
``walk_req_valid`` is low, ``walk_fill_valid`` and ``walk_crd_return`` are
ignored, and ``walk_link_up`` is low. The core side of the link is held and
cleared, and fills still in the fill FIFO are dropped. The client ports keep
running: hits return as usual, misses wait in their pair-tracking entries,
and every walk that had no fill is sent again once the link is up and
credits return.

7.3 Both resets
---------------

When both are asserted together, or one while the other is asserted, the
block behaves as after a core reset. The link comes up only when both
resets have been released.

7.4 Minimum lengths
-------------------

Each reset must be held low for at least the lengths in the following table.
They let each side's synchroniser see the other side's reset, hold both
sides, and clear the pointers before either is released.

=============  ===================  ===================
Reset          cycles of clk_core   cycles of clk_walk
=============  ===================  ===================
rst_core_n     12                   8
rst_walk_n     12                   8
=============  ===================  ===================

``walk_link_up`` falls on the first rising edge of ``clk_walk`` after
``rst_walk_n`` falls, and by the seventh after ``rst_core_n`` falls at the
rated periods. It rises by the ninth rising edge of ``clk_walk`` after the
later release, provided both clocks run at the rated periods. Both bounds allow the full core cycle that the constraints
give a wire between the clock domains and one late resolution of a
synchroniser.
