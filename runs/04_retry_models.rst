Retry models against the tracker
================================

The two Murphi models of the retry protocol (``make model``) finished after the tracker's first RTL.
They passed only once the specification took ten decisions, listed in *SUVA-TDF retry models*. Three of
them changed the tracker.

.. list-table::
   :header-rows: 1

   * - Finding
     - Before
     - After
   * - E after a gap or resynchronize
     - forgotten, so a replay in flight was accepted twice
     - kept, so the replay is dropped as duplicates
   * - Errors on frames other than E
     - any framing error requested E
     - the sequence band decides first
   * - Request behind a withdrawn one
     - presented three cycles after the PHY took the old one
     - presented in the next cycle

The testbench gained the models' 15 cases in its ``gap``, ``short`` and ``resets`` runs. On the tracker
before the change, ``gap`` failed with the replay behind E captured a second time (``DUPLICATES`` 0,
expected 3). It passes since.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - retry_protocol, 4 threads
     - 6,431,908
     - 54,841,836
     - 87 s
   * - retry_pipeline, 8 threads
     - 11,680,171
     - 239,887,393
     - 195 s
