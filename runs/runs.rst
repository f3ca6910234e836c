Runs
====

Each run that decided something, in order. Figures are at the slow corner with ideal clocks before
scan and clock trees. No run has been routed yet, so overflow and DRC counts are not available.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - size sweep, ``PAGES_PER_DIE`` 1 to 4
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - trial_synthesis.rst
   * - bench on the first integrated RTL
     - simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - bench_records.rst
   * - bbm_channel, 860 um, 2 pages a die
     - global placement
     - +1.774
     - 0
     - -0.512
     - not routed
     - not routed
     - 184,035
     - placement.rst
   * - bbm_channel, 1,065 um, 4 pages a die, 69ad535
     - global placement
     - +0.005
     - 0
     - -0.517
     - not routed
     - not routed
     - 254,535
     - placement.rst
   * - bbm_top, 69ad535
     - global placement
     - -1.30
     - 
     - -0.18
     - not routed
     - not routed
     - 
     - placement.rst
   * - bbm_top, 24229d0
     - global placement
     - -0.412
     - -18.77
     - 
     - not routed
     - not routed
     - 
     - placement.rst
   * - bbm_channel, 6e2df84
     - global placement
     - +0.896
     - 0
     - -0.515
     - not routed
     - not routed
     - 242,558
     - placement.rst
   * - bbm_top, 6e2df84
     - global placement
     - +0.488
     - 0
     - -0.220
     - not routed
     - not routed
     - 343,700
     - placement.rst
