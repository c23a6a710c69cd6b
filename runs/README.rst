Runs
====

Each row is one run that decided something. Slack is at the slow corner in
the ``func`` mode unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - streams.rst
     - ``tga_port``, 8 streams
     - 3ffc891
     - detailed placement
     - +0.691
     - 0
     - ideal clock
     - not routed
     - not run
     - 317,164
     - 14,250
   * - streams.rst
     - ``tga_port``, 12 streams
     - 3ffc891
     - detailed placement
     - +0.665
     - 0
     - ideal clock
     - not routed
     - not run
     - 387,679
     - 16,572
   * - placement.rst
     - ``tga_port``, 11 streams
     - 23c70e0
     - detailed placement
     - +0.921
     - 0
     - -0.536 (ideal clock)
     - not routed
     - not run
     - 371,417
     - 16,203
   * - placement.rst
     - ``tga_top``
     - working tree
     - detailed placement
     - +0.509
     - 0
     - -0.537 (ideal clock)
     - not routed
     - not run
     - 577,919
     - 35,551
   * - streams.rst
     - ``tga_port``, 10 streams
     - 960c600
     - detailed placement
     - +0.710
     - 0
     - ideal clock
     - not routed
     - not run
     - 357,584
     - 15,918
   * - routing.rst
     - ``tga_port``, 11 streams
     - working tree
     - GDS
     - +0.796 (sign-off)
     - 0
     - +0.062
     - 0
     - 0 (router)
     - 395,470
     - 17,597
   * - routing.rst
     - ``tga_top``
     - working tree
     - GDS
     - +0.511 (sign-off)
     - 0
     - +0.076
     - 0
     - 0 (router)
     - 420,357
     - 23,635
   * - signoff-port.rst
     - ``tga_port``, 10 streams
     - 960c600
     - whole sign-off, PASS
     - +0.681
     - 0
     - +0.119
     - 0
     - 0
     - 384,261
     - 17,851
   * - signoff-top.rst
     - ``tga_top``
     - 960c600
     - whole sign-off, PASS
     - +0.574
     - 0
     - +0.076
     - 0
     - 0
     - 423,715
     - 23,973
