First synthesis of the partition
================================

The first synthesis of ``suva_link`` (flow at the slow corner, registers kept by name, the retry
tracker still a stub) gave 202,424 standard cells and 41,501 registers, three times the planning estimate of
65,000 cells and over the 110,000 cells a level that the sign-off command fits on the build machine.

.. code-block:: text

   standard cells 202424
   registers 41501
   buffers and inverters 37180
   SLVT 13743 (6.8%)

About 29,000 of the registers were in capture, and 17,300 of those were the four staging queues of 16
words each. The multiplexer trees that read them (36,700 ``AO32`` cells) made up most of the excess.
``BLOCKS_PER_CYCLE`` could not go down, because size 2 halves the lane rate and the specification
requires four blocks a cycle.

Capture's staging became one pool of 16 words shared by the four banks, with a list for each bank,
and the partial words, snapshots and closes now share one read. The derivation of the pool size is in
the specification, section Staging depth.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
   * - first synthesis
     - 202,424
     - 41,501
   * - pooled staging
     - 144,312
     - 28,644

Later timing work left the partition at 145,541 cells at commit ``74485f7``. The size stays over the planned ceiling of
130,000, and a whole sign-off run of the partition may not fit the machine's memory. That run has not
been tried.
