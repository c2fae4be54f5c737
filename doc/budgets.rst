Timing budgets
==============

Every port delay counts from the mean clock arrival at the registers of its own
level, so a budget is the time that the other level may use outside the pin. All
figures hold at ss_100C_1v60 with 5% derates early and late on cells and nets
(10% on the map macros, which have a typical view only). The setup uncertainty
of 0.4 ns (``clk``) or 0.75 ns (``aclk`` and paths between the clocks) comes off
the side that captures.

Clock arrival
~~~~~~~~~~~~~

The top's tree places its own registers and the SRAM ``clk0`` pins at
``T = 3.5`` ns. A partition's own tree takes ``I = 2.0`` ns from its clock pin to
its registers, so the top delivers the clock to each partition pin at
``T - I = 1.5`` ns. The partition constraints carry both numbers: 1.5 ns as source
latency, and 2.0 ns as network latency until the partition's tree is built.
``T`` leaves 2.5 ns of room under the limit of 6.0 ns, and both levels share the
skew limit of 0.8 ns. The partition views for the top are written without the
source latency, because the top's own tree supplies it.

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (max / min)
     - Reason
   * - ``hit_s0`` to ``hit_s3``, ``hit_first``
     - ``clk``
     - input 5.0 / 0 ns
     - Link receivers abut the west edge
   * - ``stub_*``
     - ``clk``
     - input 6.25 / 0 ns
     - The segment finder sits across the die
   * - ``vstub_*``
     - ``clk``
     - output 5.0 / 0 ns
     - Trigger serializers at the east edge
   * - ``s_axi_*``
     - ``aclk``
     - input and output 11.25 / 0 ns
     - Control bus across the die
   * - ``scan_in``, ``scan_out``
     - own chain clock
     - 40% of the period, 16 ns in ``shift``
     - Tester strobe
   * - ``rst_n``, ``aresetn``
     - none
     - bound of 10 ns (``func``) or 20 ns (``shift``)
     - Asynchronous, released through a synchronizer

In ``shift`` the functional ports are strobed like the scan ports at 16 ns.

Partition ports
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (max / min)
     - Derivation
   * - ``hit_data``
     - input 5.7 / 0 ns
     - The top's 5.0 ns plus 0.7 ns for its port buffer and the 30 um to the
       partition pin
   * - ``phase_first``, ``cfg_mask_we``, ``cfg_mask_addr``, ``cfg_mask_wdata``,
       ``cfg_large_min``, ``rst_n``
     - input 6.25 / 0 ns
     - Half the period for a top register's clock-to-output and up to 1.9 mm
       of buffered wire from ``csv_regs`` at the north end of the logic column.
       ``cfg_mask_addr`` goes to a register at the pin for reads and to the
       write decode of the 12 staged words, so the read select starts from
       that register and no longer shares the cycle with this budget.
   * - ``lc_*``, ``cfg_mask_rdata``
     - output 9.5 / 0 ns
     - The partition gets 3.0 ns from its clock to the pin (output register and
       port buffer). The top keeps 9.1 ns after its uncertainty for the wire to
       the crossbar, the sector select and the checker input register, or back
       to the read register of ``csv_regs``.
   * - ``scan_in``, ``scan_out``
     - 5.0 / 0 ns in ``func``, 20 / 0 ns in ``shift``
     - In ``shift`` the tester's 16 ns at the top's scan pins plus up to 4 ns
       for the top's port buffers and wire to the farthest partition pin

Every functional port of the partition has the same 20 / 0 ns in ``shift``.
The first pass gave the partition the top's 16 ns, which left nothing for the
top's wiring: its scan pins missed that budget by up to 3.1 ns and its hit
pins by up to 0.5 ns in the flat timing of the first pass, although the
top's own shift timing held with 12 ns to spare.

In ``shift`` the partition's ``rst_n`` follows the top's reset pin through the
bypassed synchronizer, so it is asynchronous there with a bound of 20 ns.
Drivers are a ``sky130_fd_sc_hd__buf_4`` and loads 10 fF at both levels.
