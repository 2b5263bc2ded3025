====================
Beaver-IRE interface
====================

This is what the engine ``ire_engine`` and its slice partition ``ire_slice`` show at their ports and registers. A
testbench can be written from it alone. Field layouts are those of the design package ``ire_pkg``, and ``COPY_LANES``
is 2 (CL below), which gives L = 4 x CL = 8 record lanes.


Conventions
===========

Each data port uses valid and ready. A transfer happens at a rising edge of the port's clock where both are 1. An
output of the engine that raises valid keeps it at 1, with its data stable, until the transfer. The engine accepts
inputs from a source that keeps the same rule. Lane i of a bus of lanes W bits wide occupies bits [W*i +: W]. Packed
fields are listed from the most significant bit down. Multi-byte header fields are big endian.


Top ports
=========

.. table:: Ports of ``ire_engine``

   ========================  ========  =========  ========  ============================================================================
   port                      dir       width      clock     notes
   ========================  ========  =========  ========  ============================================================================
   clk                       in        1                    main clock, 677.9 ps
   axi_clk                   in        1                    clk divided by two, rising edges coincide with clk's
   rst_n                     in        1                    main reset, active low, asynchronous assertion
   axi_rst_n                 in        1                    AXI reset, active low, asynchronous assertion
   req_valid, req_ready      in, out   4, 4       clk       lane p is ingress pipe p
   req_data                  in        4 x 96     clk       request, ``req_t``
   rec_valid, rec_ready      out, in   8, 8       clk       lane k from slice k mod 4 (0 nw, 1 sw, 2 ne, 3 se), its copy lane k / 4
   rec_data                  out       8 x 512    clk       copy record, ``rec_t``
   done_valid, done_ready    in, out   8, 8       clk       one done per finished copy, ready driven from a register
   done_ctx                  in        8 x 13     clk       context of the finished copy
   rel_valid, rel_ready      out, in   2, 2       clk       cell release
   rel_ctx                   out       2 x 13     clk       context whose cell chain is released
   s_axi_awvalid, awready    in, out   1, 1       axi_clk   AXI4-Lite write address
   s_axi_awaddr, awprot      in        16, 3      axi_clk
   s_axi_wvalid, wready      in, out   1, 1       axi_clk   write data
   s_axi_wdata, wstrb        in        32, 4      axi_clk
   s_axi_bvalid, bready      out, in   1, 1       axi_clk   write response
   s_axi_bresp               out       2          axi_clk
   s_axi_arvalid, arready    in, out   1, 1       axi_clk   read address
   s_axi_araddr, arprot      in        16, 3      axi_clk
   s_axi_rvalid, rready      out, in   1, 1       axi_clk   read data
   s_axi_rdata, rresp        out       32, 2      axi_clk
   irq                       out       1          axi_clk   level, registered in the AXI domain
   scan_en, scan_mode        in        1, 1                 0 in ``func``
   scan_in, scan_out         in, out   36, 36               chain c on bit c
   ========================  ========  =========  ========  ============================================================================

The request, record, done and release ports are on ``clk``, and the AXI4-Lite ports and ``irq`` on ``axi_clk``. In
``shift`` mode both clocks run at 10 ns.


Operation at the ports
======================

A request is admitted when the engine is enabled (``CTRL.enable``) and its queue has room. While the engine is
disabled no request is admitted, and ``req_ready`` falls once the request queues are full. Each admitted request with
a valid head gives one record for each member of its flood list, except the copies that the copy rule prunes or
drops. Records of one request may leave on any lanes and in any order, interleaved with the records of other requests,
and each carries its request's context.

The traffic manager returns one done per record on ``done_*``. Same-context dones may arrive in one cycle on several
lanes. When every copy of a context has been accounted for, by a done or by a drop, the engine transfers the context
once on ``rel_*``.

Sustained throughput is 8 records per cycle for lists of 8 to 64 members with ``rec_ready`` at 1, including traffic
of one bridge domain and one source, strided endpoint indices (strides 2, 4 and 8) and short ``rec_ready`` gaps on
one lane. The first record of a request on an idle engine, with ``rec_ready`` at 1, transfers no later than 17 edges
after the request's transfer when it comes from slice 2 or 3, and 18 when it comes from slice 0 or 1. When the
member's endpoint entry is in that slice's cache, the figures are 14 and 15. The specification's limit is 18.


Data formats
============

.. table:: Request ``req_t`` (96 bits)

   ==========  =====  =====  ==================================================
   field       bits   width  meaning
   ==========  =====  =====  ==================================================
   length      95:82  14     inner packet length in bytes
   head_cell   81:60  22     first cell of the packet's chain
   ctx         59:47  13     packet context
   vni         46:23  24     segment identifier
   src_ep      22:12  11     source endpoint index
   bd          11:0   12     bridge domain
   ==========  =====  =====  ==================================================

.. table:: Head entry ``head_t`` (39 bits), macro bd[11], word bd[10:0]

   ==========  =====  =====  ==================================================
   field       bits   width  meaning
   ==========  =====  =====  ==================================================
   valid       38     1      the head may be used
   count       37:30  8      members in the list, 1 to 255
   first_node  29:20  10     first member node
   evpn_label  19:0   20     label pushed first in MPLS copies
   ==========  =====  =====  ==================================================

.. table:: Member node ``node_t`` (256 bits), bank node[1:0], word node[9:2]

   ==========  =======  =====  ====================================================
   field       bits     width  meaning
   ==========  =======  =====  ====================================================
   reserved    255:192  64     stored as written, ignored
   last        191      1      no node follows
   next_node   190:181  10     following node
   slot_count  180:176  5      valid slots 0 to slot_count-1, above 16 taken as 16
   slots       175:0    176    slot i (endpoint index) in bits 11i+10:11i
   ==========  =======  =====  ====================================================

.. table:: Endpoint entry ``ep_entry_t`` (120 data bits) and its stored word (128 bits)

   ===========  =======  =====  ====================================================
   field        bits     width  meaning
   ===========  =======  =====  ====================================================
   check        127:120  8      SEC-DED check bits, stored word only
   valid        119      1      the endpoint may receive copies
   mpls         118      1      1 MPLS over UDP, 0 VXLAN
   egress_port  117:108  10     copied into the record
   esi_label    107:88   20     pushed second in MPLS copies when this is the source
   shg          87:80    8      split-horizon group, 0 for none
   nexthop_mac  79:32    48     outer destination MAC
   remote_ip    31:0     32     outer destination address
   ===========  =======  =====  ====================================================

The endpoint bank is ep[2:0] ^ ep[5:3] ^ ep[8:6] ^ {0, ep[10:9]} and the word is ep[10:3].

The check bits form an extended Hamming code. Data bit d sits at the d-th position, counting from 0, of the positions
3 to 127 of a 127-bit Hamming word that are not powers of two (data bit 0 at position 3, bit 1 at 5, bit 2 at 6, bit
3 at 7, bit 4 at 9). Check bit i (i = 0 to 6) is the XOR of the data bits whose position has bit i set. Check bit 7 is
the XOR of check bits 6:0 and all data bits, so a stored word without error has even parity over its 128 bits. On a
read, the syndrome is the recomputed check bits 6:0 XOR the stored ones.

.. table:: SEC-DED decode

   ================  ===============  ===================================================================
   parity of word    syndrome         outcome
   ================  ===============  ===================================================================
   even              0                clean
   odd               any              corrected: the data bit at the syndrome's position is inverted (none
                                      if the position is a check bit or the syndrome is 0), counted as
                                      corrected
   even              nonzero          uncorrectable, data used as read, counted as uncorrectable
   ================  ===============  ===================================================================

.. table:: Packet descriptor ``desc_t`` (104 bits), spine to slices

   ==========  =======  =====  ==================================================
   field       bits     width  source
   ==========  =======  =====  ==================================================
   evpn_label  103:84   20     head entry
   src_ep      83:73    11     request
   length      72:59    14     request
   head_cell   58:37    22     request
   vni         36:13    24     request
   ctx         12:0     13     request
   ==========  =======  =====  ==================================================

.. table:: Copy record ``rec_t`` (512 bits)

   ===========  =======  =====  ==================================================
   field        bits     width  content
   ===========  =======  =====  ==================================================
   reserved     511:471  41     0
   endpoint     470:460  11     member endpoint index
   mpls         459      1      member entry's mpls bit
   egress_port  458:449  10     member entry's egress_port
   length       448:435  14     request's length
   head_cell    434:413  22     request's head_cell
   ctx          412:400  13     request's ctx
   header       399:0    400    outer header, byte i in bits 8i+7:8i
   ===========  =======  =====  ==================================================

Outer header
------------

Both kinds of header are 50 bytes. Byte 0 goes first on the wire. D is the member's endpoint entry and S the source
endpoint's entry, both after correction, and the kind is D's ``mpls`` bit. The configuration fields are those of the
registers below.

.. table:: Outer header bytes

   =======  =====================  =============================================================================
   bytes    field                  value
   =======  =====================  =============================================================================
   0-5      destination MAC        D.nexthop_mac, bits 47:40 in byte 0
   6-11     source MAC             src_mac, bits 47:40 in byte 6
   12-13    EtherType              0x08, 0x00
   14       version, IHL           0x45
   15       DSCP, ECN              {dscp, 2'b00}
   16-17    total length           36 + length
   18-19    identification         0x0000
   20-21    flags, offset          0x40, 0x00 (don't fragment)
   22       TTL                    ttl
   23       protocol               0x11 (UDP)
   24-25    header checksum        ones' complement of the ones' complement sum of the ten 16-bit words of bytes
                                   14-33, taken with bytes 24-25 as 0
   26-29    source address         vtep_ip (local bias, for both kinds)
   30-33    destination address    D.remote_ip
   34-35    UDP source port        udp_sport
   36-37    UDP destination port   vxlan_dport (VXLAN) or mpls_dport (MPLS)
   38-39    UDP length             16 + length
   40-41    UDP checksum           0x0000
   42-49    VXLAN header           0x08, 0x00, 0x00, 0x00, vni[23:16], vni[15:8], vni[7:0], 0x00
   42-45    MPLS label entry 1     {evpn_label, TC 3'b000, S 0, ttl}
   46-49    MPLS label entry 2     {S.esi_label, TC 3'b000, S 1, ttl}
   =======  =====================  =============================================================================

A label stack entry is 32 bits with the label in bits 31:12, TC in 11:9, the bottom-of-stack bit in 8 and the TTL in
7:0. Both lengths fit in 16 bits, since length is at most 16,383.


Copy rule
=========

For each admitted request, the head at ``bd`` is read. A head with valid 0 or count 0 is invalid: it gives no record,
sets ``invalid_head`` and releases the context once.

For a valid head, the walk starts at first_node and yields member endpoint indices in list order (slots 0 to
slot_count-1 of a node, then the next node). It ends at the first of these events.

.. table:: End of a walk

   =================================================  ==========================================================
   event                                              error bits
   =================================================  ==========================================================
   ``count`` members walked                           ``list_long`` if the list has more members there
   a node with ``last`` set is exhausted              ``list_short`` if fewer than ``count`` members were walked
   a node with slot_count 0                           ``list_short``
   =================================================  ==========================================================

A slot count above 16 in a node that the walk uses is taken as 16 and sets ``slot_over``. The list has more members when
the node holding the count-th member has valid slots after it. When that member takes the node's last valid slot and the
node's ``last`` flag is clear, ``list_long`` may or may not be set, since the walker may already have read the next
node.

For each member m walked, with S = entry[src_ep] and D = entry[m], the first matching line applies.

.. table:: Copy outcome

   ==============================================================  ============================================
   condition                                                       outcome
   ==============================================================  ============================================
   m == src_ep                                                     pruned, one drop
   S.shg != 0 and D.shg == S.shg                                   pruned, one drop
   D.valid == 0                                                    dropped, one drop, ``invalid_endpoint``
   D or S uncorrectable                                            dropped, one drop
   otherwise                                                       one record
   ==============================================================  ============================================

The valid bit of S is not checked. A single-bit error in D or S is corrected and the copy goes on. Pruned and dropped
copies both count in ``DROP_COUNT``.

Reference counts
----------------

Each context has an 8-bit count. Admission sets it to the head's count. A walk that ends short subtracts the
shortfall (count minus members walked) in one correction. Each done subtracts 1, and each drop report subtracts its
``drop_count``. The operation that brings the count from a nonzero value to 0 releases the context once. An operation
that subtracts more than is left is an underflow: the count stops at 0, ``underflow`` is set and ``UNDERFLOW_COUNT``
increases by one for that operation. Each done counts as its own operation, also when it is combined with others of
its context. An admission that finds a nonzero count overwrites it, sets ``init_nonzero`` and increases
``INIT_ERR_COUNT``.

Releases leave on ``rel_*`` in any order. On an idle engine with ``rel_ready`` at 1, a release is offered in the ninth
cycle after the transfer of the done that brings its count to 0, and transfers at the edge that ends that cycle. When
``rel_ready`` is held low, releases wait in a queue. Once it is full the count banks stop, dones are taken until the
queues in front of them are full and then ``done_ready`` falls, and drop reports and then new members stop. No release
is lost. ``rel_ready`` must not wait for any other port of the engine, or the engine and the traffic manager can
deadlock.

Statistics
----------

.. table:: Error bits and counters

   ====================  =====================================================  ===================
   error bit             set by                                                 counter
   ====================  =====================================================  ===================
   0 underflow           an operation subtracting more than the count           UNDERFLOW_COUNT
   1 init_nonzero        an admission on a nonzero count                        INIT_ERR_COUNT
   2 list_short          a walk ending short                                    LIST_ERR_COUNT
   3 list_long           a walk cut at the count                                LIST_ERR_COUNT
   4 slot_over           a node used by the walk with slot_count above 16       LIST_ERR_COUNT
   5 invalid_head        an admission on an invalid head                        none
   6 ecc_corrected       an endpoint SRAM read with a correctable error          ECC_CORR_COUNT
   7 ecc_uncorrectable   an endpoint SRAM read with an uncorrectable error       ECC_UNCORR_COUNT
   8 invalid_endpoint    a copy dropped because D.valid is 0                    DROP_COUNT
   ====================  =====================================================  ===================

``LIST_ERR_COUNT`` increases once per walk that sets any of bits 2 to 4. The ECC counters count SRAM reads in any
slice, for source and member lookups, and not copies. A lookup served by the cache is not counted, and an entry with
an uncorrectable error is never placed in the cache. For one faulty entry the count therefore lies between 1 and the
number of lookups of it, in every slice that looked it up. An error bit or counter may change after the release of
the packet that caused it, and the order is free.


Registers
=========

The registers are 32 bits wide at a 16-bit byte address. Address bits 1:0, ``wstrb`` and the ``prot`` signals are
ignored, so every write is a full word. A response is OKAY (0b00) or SLVERR (0b10). A read with SLVERR returns data 0.
Register bits not listed read 0 and ignore writes.

.. table:: Register map

   ==============  ================  ======  ==========  ========================================================
   address         name              access  reset       fields
   ==============  ================  ======  ==========  ========================================================
   0x0000          ID                RO      0x49524501
   0x0004          STATUS            RO                  0 main_ready, 1 table_busy
   0x0008          CTRL              RW      0           0 enable (admission)
   0x0010          VTEP_IP           RW      0           31:0 vtep_ip
   0x0014          SMAC_LO           RW      0           31:0 src_mac[31:0]
   0x0018          SMAC_HI           RW      0           15:0 src_mac[47:32]
   0x001C          UDP_SPORT         RW      0x0000C000  15:0 udp_sport
   0x0020          UDP_DPORT         RW      0x19EB12B5  15:0 vxlan_dport (4789), 31:16 mpls_dport (6635)
   0x0024          IP_HDR            RW      0x00000040  7:0 ttl (64), 13:8 dscp
   0x0030          ERR_STATUS        RW1C    0           error bits 8:0
   0x0034          IRQ_ENABLE        RW      0           8:0, one per error bit
   0x0040          REQ_COUNT         RO      0           admitted requests
   0x0044          COPY_COUNT        RO      0           records transferred at the east port
   0x0048          DROP_COUNT        RO      0           copies pruned or dropped
   0x004C          RELEASE_COUNT     RO      0           releases transferred
   0x0050          UNDERFLOW_COUNT   RO      0           underflow operations
   0x0054          INIT_ERR_COUNT    RO      0           admissions on a nonzero count
   0x0058          LIST_ERR_COUNT    RO      0           walks with a list error
   0x005C          ECC_CORR_COUNT    RO      0           corrected endpoint SRAM reads
   0x0060          ECC_UNCORR_COUNT  RO      0           uncorrectable endpoint SRAM reads
   0x0100          TBL_CTRL          RW      0           1:0 target, 4 write, 9:8 slice, 31 go
   0x0104          TBL_ADDR          RW      0           11:0 bridge domain, node or endpoint index. Bits above
                                                         the target's index width (11:10 for nodes, 11 for
                                                         endpoints) are ignored
   0x0108          TBL_FLIP          RW      0           7:0 mask XORed into the check bits of endpoint writes
   0x0120-0x013C   TBL_DATA0-7       RW      0           entry bits 32i+31:32i in TBL_DATAi
   ==============  ================  ======  ==========  ========================================================

ID and STATUS are held in the AXI domain. All other registers are held in the main domain and reset by ``rst_n`` only.
``main_ready`` is 1 when the main domain is out of reset and its count sweep has ended. ``table_busy`` is 1 while a
table access runs. ``irq`` is the OR of ``ERR_STATUS & IRQ_ENABLE``, registered in the AXI domain. A new event on an
error bit wins over a clear of that bit in the same cycle. Counters are 32 bits and wrap. ``REQ_COUNT`` counts at
admission, a few cycles after the request's transfer.

A write to an RO register, and any access to an address not in the map, completes with SLVERR and changes nothing.
Each configuration register (CTRL aside) is also copied into each slice over the table bus when it is written. A
request whose transfer at the west port comes after the write's response uses the new value. A record built while
the value changes may carry the old or the new value, and records of one request may differ.

Table access
------------

.. table:: TBL_CTRL

   =====  ======  =======================================================================================
   bits   field   meaning
   =====  ======  =======================================================================================
   1:0    target  0 heads, 1 nodes, 2 endpoints, 3 reserved
   4      write   1 write, 0 read
   9:8    slice   slice whose endpoint table a read returns; endpoint writes go to all four
   31     go      write 1 to start, reads 1 while the access runs
   =====  ======  =======================================================================================

Software writes TBL_ADDR and, for a write, TBL_DATA0-7 and TBL_FLIP, then TBL_CTRL with go = 1. The access copies the
address and data when it starts. Once TBL_CTRL.go (and ``table_busy``) reads 0 the access is complete. A write to
TBL_CTRL while an access runs, or with go = 1 and target 3, completes with SLVERR and is ignored. TBL_ADDR, TBL_FLIP
and TBL_DATA0-7 must not be written while an access runs. TBL_FLIP keeps its value and applies to all endpoint writes
until it is changed.

.. table:: Table data layout

   =========  ===========================  ===========================================================
   target     write                        read
   =========  ===========================  ===========================================================
   heads      DATA0, DATA1[6:0]            the 39 bits into DATA0 and DATA1, DATA1[31:7] = 0,
                                           DATA2-7 unchanged
   nodes      DATA0-7                      the 256 bits into DATA0-7
   endpoints  DATA0-2, DATA3[23:0] (120    the stored 128 bits of the selected slice's copy, check bits
              data bits), check bits       in DATA3[31:24], DATA4-7 unchanged. Not corrected and not
              encoded by the engine        counted.
   =========  ===========================  ===========================================================

An endpoint write encodes the check bits, XORs TBL_FLIP into them and stores the word in all four slices. A table access
takes its SRAM bank for one cycle ahead of traffic, and traffic waits a cycle. A write keeps ``table_busy`` at 1 for 6
``clk`` cycles from the cycle after the main domain takes the TBL_CTRL write. The entry is in its SRAM (for an
endpoint, in every slice) before ``table_busy`` falls.


Slice ports
===========

``ire_slice`` is hardened once and placed four times. The strap ``pos_east`` is 1 for ``u_slice_ne`` and
``u_slice_se``.

.. table:: Ports of ``ire_slice``

   ==============================  ======  =================  =====  ======================================================
   port                            dir     width              edge   notes
   ==============================  ======  =================  =====  ======================================================
   clk, rst_n, scan_en, scan_mode  in      1                  south  rst_n comes from the top's synchronous main reset
   scan_in, scan_out               in,     8, 8               south  chain c on bit c
                                   out
   pos_east                        in      1                  south  strap
   rqin_valid, rqin_ready          in,     2, 2               west   request feedthrough in, live in slices 0 and 1
                                   out
   rqin_data                       in      2 x 96             west   ``req_t``
   rqout_valid, rqout_ready        out,    2, 2               east   request feedthrough out toward the spine
                                   in
   rqout_data                      out     2 x 96             east
   ftin_valid, ftin_ready          in,     CL, CL             west   record feedthrough in, live in slices 2 and 3
                                   out
   ftin_data                       in      CL x 512           west
   ftout_valid, ftout_ready        out,    CL, CL             east   record feedthrough out to the port
                                   in
   ftout_data                      out     CL x 512           east
   rec_valid, rec_ready            out,    CL, CL             east   own records
                                   in
   rec_data                        out     CL x 512           east
   w_* spine interface             both    366                west   live when pos_east = 1
   e_* spine interface             both    366                east   live when pos_east = 0
   ==============================  ======  =================  =====  ======================================================

A feedthrough passes each word unchanged through one skid station, so a word that enters on lane j leaves on lane j
one cycle later at the earliest. The top connects the west slices' ``rec_*`` to the east slices' ``ftin_*`` of the
same row, and the ``ftout_*`` of slices 2 and 3 to record lanes of slices 0 and 1. Each output of the spine interface
comes from a register of its own pin copy. Both copies carry the same value, except for the drop report, which only
the selected copy shows. The other copy's ``drop_valid`` stays 0, and its ``drop_ctx`` and ``drop_count`` have no
meaning. The inputs of the copy that ``pos_east`` does not select are ignored.

.. table:: Spine interface (prefix ``w_`` or ``e_``, direction seen by the slice)

   ============  ===  =======  ==========================================================================================
   signal        dir  width    meaning
   ============  ===  =======  ==========================================================================================
   pkt_valid     in   1        descriptor broadcast, always accepted
   pkt_tag       in   4        tag of the descriptor
   pkt_desc      in   104      ``desc_t``
   mem_valid     in   CL       member for copy lane j
   mem_ep        in   CL x 11  member endpoint index
   mem_tag       in   CL x 4   tag of the member's packet
   mem_ready     out  CL       registered, one bit per copy lane. A member is on mem_valid[j] in cycle c only if
                               mem_ready[j] was 1 in cycle c - 3
   mem_tag_busy  out  16       registered; bit t is 1 while the slice holds a member of tag t not yet attached, or
                               descriptor t without its source entry
   drop_valid    out  1        drop report
   drop_ready    in   1
   drop_ctx      out  13       context
   drop_count    out  8        copies dropped, at least 1
   drop_stat     out  8        event counts, 2 bits each: 1:0 pruned, 3:2 invalid endpoint, 5:4 corrected reads, 7:6
                               uncorrectable reads. At most 3 per field and cycle, the rest follow in later cycles
   tbl_valid     in   1        one table bus command
   tbl_write     in   1        1 write, 0 read
   tbl_cfg       in   1        configuration write, tbl_addr[0] selects the word
   tbl_read_sel  in   1        this slice answers the read
   tbl_addr      in   11       endpoint index
   tbl_wdata     in   120      endpoint data, or a configuration word
   tbl_flip      in   8        XORed into the check bits of a write
   tbl_rvalid    out  1        read data valid, four consecutive cycles
   tbl_rdata     out  32       words 0 to 3 of the stored 128 bits, in that order
   ============  ===  =======  ==========================================================================================

A descriptor reaches the slice at least three cycles before the first member with its tag. The slice holds a member at
its station until the packet's source entry is in its descriptor table, and then attaches all fields that later
stages need. The spine deals a tag again only when no slice's ``mem_tag_busy`` shows it, allowing for the delay of
that signal. A slice sends at most one drop report per cycle and merges drops of one context while they wait.

Configuration word 0 is {src_mac, vtep_ip} in tbl_wdata[79:0], and word 1 is {dscp, ttl, mpls_dport, vxlan_dport,
udp_sport} in tbl_wdata[61:0]. The main reset sets the slice's copy to the same reset values as the registers.

In a bank, a table command goes first, then a source read, then member reads. A source read that misses the cache
while member reads already wait for its bank is queued and goes first in the next cycle. An endpoint read for traffic or for a
table read never comes from a line of the cache that a later write has made stale.


Requests that meet
==================

.. table:: Outcome where requests meet on one address or resource

   =======================================================  ============================================================
   case                                                     outcome
   =======================================================  ============================================================
   several dones of one context in one cycle                combined, each subtracts 1 and each counts on its own
   a done and a drop report of one context in one cycle     both applied, in either order, one release if the count
                                                            reaches 0
   a drop report and a length correction of one context     both applied, in either order
   two copies in one slice for one endpoint bank            both served, order free
   a source read and a member read in one bank              both served, the source read first unless it is new and the
                                                            member read was already waiting
   a table write to an entry that traffic is reading        a copy uses the old or the new entry. Every request whose
                                                            transfer at the west port comes after the access completes
                                                            uses the new one. A read in flight never places the old
                                                            entry in the cache.
   a table write to a head or node during a walk            each read returns the old or the new word, so one walk may
                                                            see part of each. The walk still ends by the rules above.
   an AXI write and an AXI read at the same time            served one at a time toward the main domain, in a fixed
                                                            order, each with its own response
   a context admitted again before its release              not allowed, since the pipes must not reuse a context before
                                                            its release. If it happens, the new count overwrites the old
                                                            one, and ``init_nonzero`` and ``INIT_ERR_COUNT`` record it.
   an event and a clear of the same error bit in one cycle  the bit stays 1
   a counter read while the counter increases               returns the value of some cycle between the read's arrival
                                                            in the main domain and its response
   an AXI access while the main domain resets or sweeps     SLVERR (read data 0) for all registers except ID and STATUS,
                                                            unless the main domain had answered it before its reset
                                                            asserted
   =======================================================  ============================================================


Resets
======

Both resets are active low and may be asserted at any time. No port accepts or completes a transfer while the logic
behind it is in reset. Each handshake output (``req_ready``, ``done_ready``, ``rec_valid``, ``rel_valid``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``) is forced to 0 as soon as
its domain's reset input falls, without waiting for a clock edge, and stays 0 until four edges of the domain's clock
after the reset input rises (five when the synchronizer takes the release an edge late), two edges after the logic
behind it has left reset. The slice's own handshake outputs (``rec_valid``, ``ftout_valid``, ``rqin_ready``,
``rqout_valid``, ``ftin_ready``, ``mem_ready``, ``drop_valid``) follow the same rule from its ``rst_n`` pin, which
the top drives from its synchronous reset, and open one edge after the slice's own logic has left reset. In
``scan_mode`` the resets have no effect.

.. table:: Effect of the resets

   ============  ======================================================================================================
   reset         effect
   ============  ======================================================================================================
   rst_n         Alone, clears the request queues, walks, slices, reference counts, counters, error bits and
                 configuration registers. Table contents survive. Packets in flight are lost and their contexts are not
                 released, so the pipes' context pools are reset with the engine. Dones of packets lost to the reset
                 must not reach the port after it. After release, a sweep of 64 cycles zeroes the counts. ``req_ready``
                 and ``done_ready`` stay 0 from the assertion until the sweep ends, and ``rec_valid`` and ``rel_valid``
                 stay 0 during the reset. A done for a zero count is ignored and counted as an underflow, and its order
                 against a later request for its context is free. The AXI side answers every register except ID and
                 STATUS with SLVERR until ``main_ready`` is 1. An access that was pending when the reset asserted
                 completes within 4 ``axi_clk`` cycles, with SLVERR unless the main domain had answered it before its
                 reset asserted. A register write that the main domain had already performed may have taken effect. A
                 table write is performed in all slices or in none. ``irq`` falls, since the error bits clear.
   axi_rst_n     Alone, clears the AXI slave, its side of the register access and the ``irq`` register. Traffic
                 continues, and configuration and tables are unchanged. An access in progress gets no response. Its
                 main-domain side, if started, completes or is dropped as a whole, and the first access after the
                 reset is served normally. ``irq`` falls as soon as ``axi_rst_n`` falls, without waiting for a clock
                 edge, and shows the error bits again within four ``axi_clk`` edges of the release (five when the
                 synchronizer takes the release an edge late).
   both          Both effects. Each reset's minimum length holds on its own, and the two may end in either order.
                 Until ``main_ready`` is 1, only ID and STATUS answer with OKAY.
   ============  ======================================================================================================

The first access after the AXI reset ends is accepted once the AXI handshake outputs are released, four ``axi_clk``
edges after ``axi_rst_n`` rises (five when the synchronizer takes the release an edge late). The first request after a
main reset is accepted when ``req_ready`` rises at the end of the sweep, and STATUS.main_ready reads 1 from then on.

Minimum lengths
---------------

``rst_n`` must stay low for at least 8 ``clk`` cycles. Its synchronous version needs 2 cycles to assert through its
two flops. The AXI side reads that version on ``axi_clk`` edges, which come every 2 ``clk`` cycles, and must see it on
2 of them, which takes 4 cycles. One cycle of the synchronous reset clears all pipeline registers, and one more covers
the first sample of an asynchronous edge, which may resolve either way. The sum, 2 + 4 + 1 + 1, is taken without
credit for overlap.

``axi_rst_n`` must stay low for at least 4 ``axi_clk`` cycles (8 ``clk`` cycles). Its synchronous version needs 2
cycles to assert. One cycle of it clears all registers of the AXI interface and holds the "AXI in reset" level for
the 2 ``clk`` cycles that the main domain needs to see it. One more cycle covers the first sample of the asynchronous
edge.

When both are asserted, both minimums hold. A shorter reset has no specified effect.
