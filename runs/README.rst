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
