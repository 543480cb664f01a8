First synthesis and the hazard table size
=========================================

Both levels were synthesized at full size with 16 hazard entries per slice
(Yosys, ASAP7 LVT and RVT mapped at SS, slices and PLL as black boxes at
the top).

::

   counter_slice: 19858 cells, 5333 flops, 39 clock gates, 4 SRAMs
   counter_engine: 32958 cells, 11289 flops, 82 clock gates, 0 SRAMs

The slice area sweep of the RTL gave 16,010 cells at 8 entries, 20,301 at
16 and 24,246 at 24 (RVT and LVT, before placement). The top's own logic is
1.8 times its planned 18,000 cells. Most of it is the response side, eight
FIFOs of eight 117-bit entries and their data select, whose depth is set by
the response credit loop (depth 4 measured 1.96 updates per cycle). It stays
within its ceiling of 36,000.

The placed slice holds 19,932 cells at 16 entries (slice placement 3), so
the engine comes to 8 x 19,932 + about 34,000 = 193,500 cells, against the
194,000 of the specification. HAZARD_ENTRIES therefore stays at 16. The
figure for the top is from synthesis and is replaced by its placed count
once the top is placed.

Note that 16 entries also fit the 18 scan chains of a slice (5,331 scan
flops, longest chain 297 of 300). More entries would need more chains than
the slice declares.
