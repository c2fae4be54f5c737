Runs
====

Each row is a run that decided something. Slack figures are at ss_100C_1v60
with 5% derates and the specified uncertainty; before the clock tree they use
ideal clocks and placement parasitics. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS func / shift (ns)
     - TNS func (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - sizing
     - c814d6e
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - see the sizing record
   * - first placement, flat partition
     - 6f63cde
     - csv_sector
     - detailed placement
     - -1.096 / 
     - -29.29
     - -0.258
     - 
     - 
     - 161,944
   * - trial placement
     - d04f9e4
     - csv_sector
     - detailed placement
     - +0.145 / +17.37
     - 0
     - -0.262
     - 
     - 
     - 144,584
   * - trial placement
     - d04f9e4
     - csv_top
     - detailed placement
     - +1.864 / +15.61
     - 0
     - +0.289
     - 
     - 
     - 

   * - first whole sign-off
     - 7436b70
     - csv_sector
     - GDS, sign-off FAIL (antenna, slack, electrical)
     - -0.483 / +16.02
     - -4.98
     - +0.043 (ff)
     - 0
     - 0
     - 174,079

   * - first whole sign-off
     - 042f36d
     - csv_top
     - GDS, sign-off FAIL (antenna, electrical, hold, clock slew, levels)
     - +0.296 / +14.05
     - 0
     - -0.010 (ff)
     - 0
     - 0
     - 181,814

Records: ``top_signoff.rst`` (the top's first whole sign-off),
``partition_signoff.rst`` (the partition's first whole sign-off),
``sizing.rst`` (choice of ``MAX_CLUSTERS``), ``trial_placement.rst``
(the first placements of both levels and the long paths fixed in RTL).
