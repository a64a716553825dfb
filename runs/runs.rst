====
Runs
====

Each row is one run that decided something; its record is the file named in the first column.
Timing is at SS with 5% OCV and the setup uncertainty, in ps; area is standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - S1 (synth_first.rst)
     - 9757ffc
     - enc_port, belchen_enc
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 23,350 (depth 9), 38,778
     - 
   * - P1 (enc_port_place.rst)
     - 552dcfd
     - enc_port
     - placement
     - +57.6
     - 0
     - 
     - 0 (trial global route)
     - 
     - 25,510
     - 3,982
   * - T1 (enc_port_place.rst)
     - 552dcfd
     - belchen_enc
     - global placement
     - -650
     - -59,600
     - 
     - 
     - 
     - 41,607
     - 7,554
   * - P2 (enc_port_floorplan2.rst)
     - floorplan-alt ef03e3c
     - enc_port
     - trial global route
     - +13.3 (global route), +54.9 placed
     - 0
     - 
     - 0
     - 
     - 
     - 
