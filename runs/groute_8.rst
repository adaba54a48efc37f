One read port on the address table
==================================

After the table copies of groute_6, each table bit in the register block still
fed three muxes: the ranking scan, the register readback and the allocator's
outbound address read, each a full 18-to-1 or 16-to-1 read of 64 bits. Commit
4a9fd7a replaces them with one 64-bit read port in the register block, shared
in the order scan, register read, outbound reads. The outbound read moves from
the allocator to the register block, and the engines share one 64-bit data bus
for it, since one read is served a cycle. Register reads of an address answer
one core cycle later, and an outbound destination read can wait up to 18
cycles behind a ranking (the interface specification and DR-16 say so, and
the bench's outbound run checks it).

Two runs measured it. groute_7 took the shared port alone on the RTL of
031782b (four threads), and groute_8 is commit 4a9fd7a, with both the port and
the copies (eight threads). Settings as in groute_4.

==========  =======================  ========  =========  ==========  ========  ==========
Run         RTL                      Cells     HPWL (um)  Place WNS   Overflow  Routed WL
==========  =======================  ========  =========  ==========  ========  ==========
groute_4    031782b                  87,117    6.97 M     +0.331      394,859   15.91 M
groute_6    774b570, copies          88,220    6.92 M     -0.137      293,688   15.36 M
groute_7    031782b and the port     84,674    6.41 M     +0.246      262,200   14.25 M
groute_8    4a9fd7a, both            86,013    6.45 M     +0.160      188,543   13.64 M
==========  =======================  ========  =========  ==========  ========  ==========

The router's table for groute_8::

    met1            691362        423057           61.19%            18 /  5 / 44200
    met2            735594        513135           69.76%             4 / 23 / 83297
    met3            790125        355325           44.97%            18 /  3 / 34894
    met4            508546        227094           44.66%             2 /  9 / 26152

The two changes add up: together they took 52% of the overflow away, and the
routed length fell by 14%. The overflow is still in the same area, the middle
of the south band and the lower SRAM row beside it, but lower.

Splitting the placed nets of groute_8 by their driver, after tracing back
through repair buffers, gives the next targets. Nets inside one unit make 54%
of the HPWL (6.29 M um). Of the buses between units, the transmit path
(``tp_tx_data`` from the north edge, and the contexts' and engines' transmit
lanes) takes 12%, the receive lanes 7%, the scan-enable and reset trees 6.5%,
and the remaining address buses (the staged address to the copies, the port
addresses to the engines, the outbound address data, the lookup addresses)
about 7%. Further cuts therefore have to come from the logic inside the
units, which is 2.3 times the plan's cell count, and from the transmit path.

Not run: detailed routing, which waits for a global route without overflow.
