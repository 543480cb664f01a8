Slice ECO round 2 with repair
=============================

The second ECO round's repair on extracted wires (``flow/counter_slice/eco2.tcl``)
had stopped the detailed router in its first iteration with
``checkConnectivity break``. The cause was the extraction itself.
``extract_parasitics`` on the loaded database rewrote the stored wires of
23,748 nets (separate segments and vias of ``req_lane0[100]`` became one
chain), and the router then found about 2,480 nets broken, against the 103
nets that the repair had changed. The round now extracts in a session of
its own and reads the SPEF, which is the same as the earlier copy but for
its date line.

The next run got past that point and stopped in the router's third
iteration with DRT-1231 on ``u_intake.entries[396]$_DFF_P_/D``, a pin of an
untouched flop beside two new hold buffers. The round now also routes again
the nets of every cell within 2 um of a new or changed cell. Slew is
repaired with a 10% margin, since a split net keeps its old wire's
parasitics in the session.

The run (``BLOCK=counter_slice THREADS=4 openroad -no_init -exit flow/lib/eco2.tcl``,
flow of commit ee3a895, about 65 minutes):

::

   eco2_start: SS setup worst -0.9 ps, total -1.0 ps; hold worst 13.9 ps, total 0.0 ps
   eco2_start: FF setup worst 201.4 ps, total 0.0 ps; hold worst -1.9 ps, total -2.2 ps
   Found 18 slew violations.
   Found 8 endpoints with setup violations.
   Found 74 endpoints with hold violations.
   eco2: 9290 nets to route again, 9173 of them beside a new or changed cell
   Completing 100% with 9424 violations.     (iteration 0)
   Completing 100% with 513 violations.      (iteration 1)
   Completing 100% with 241 violations.      (iteration 2)
   Completing 100% with 6 violations.        (iteration 3)
   Completing 100% with 0 violations.        (iteration 4)
   eco2: detailed route left 0 markers
   grid V1: 332 cuts taken out of 326 vias, against 80160 cell cuts and 68170 router cuts

Sign-off
--------

``signoff run signoff/counter_slice.toml -j 5 --record`` on the new
``8_eco``: 25 groups pass, drc among them (38 windows), and slack and
electrical stay open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (ECO round 2 without repair)
     - After
   * - setup, SS
     - -0.9 ps at 2 endpoints
     - +10.1 ps
   * - hold, FF
     - -1.9 ps at 2 endpoints
     - -1.7 ps at 1 endpoint
   * - slew over 320 ps, func SS
     - 17 scan inputs, up to 385 ps
     - 22 scan-enable pins, up to 338.7 ps
   * - static IR
     - 0.83%
     - 0.83%
   * - placed cells
     - 23,405
     - 23,517

::

   fail hold/func/FF: -0.001679 ns (at least 0), u_encoder.data[36]$_DFF_P_/QN to g_bank[2].u_sram.u_ram/wd_in[36]; 1 of 11213 endpoints miss
   fail slew/func/SS: 22 pins over; worst u_response_queue.entries[685]$_DFF_P_/SE 0.3387 ns (at most 0.32)

The repair ran with the scan enable held at 0, as the func SDC sets it,
and skipped the enable's buffer tree as a constant. The nets routed again
beside new cells include branches of that tree, whose pins came out over
the limit. The round's hold margin of 6 ps left one SRAM write-data pin
1.7 ps short at FF once routed and extracted.
