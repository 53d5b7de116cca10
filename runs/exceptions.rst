Crossing exceptions scoped to their endpoints
=============================================

Until commit ``dffec02`` every crossing exception was written from clock to clock. Any path between two domains, listed in the crossing table or not, was bounded and passed. The Gray pointers launched on ``clk_core`` were bounded at 8.0 ns, the ``clk_link`` period, although ``clk_core`` can change a pointer every 6.998 ns. ``tst_scan_en`` was held by case analysis at its port in every mode, so its tree to every ``SCE`` pin and SRAM enable was timed in none. ``rst_n`` had no bound into the clock controllers' reset synchronizers in shift mode.

Change
------

Commit ``debc910`` rewrote the crossing exceptions of all three modes:

- Every ``set_max_delay`` and ``set_false_path -hold`` ends on the pins that ``flow/sdc/crossings.tcl`` collects from the crossing table (the specification, section 11.2), never on a clock.
- Every crossing between ``clk_core``, ``clk_link`` and the APB domain takes 6.998 ns, the shorter period of its pair. The Gray pointers are then bounded by their launching period or less.
- ``tst_scan_en`` is free in shift and capture. The clock selection is held at the select pins of both controllers' multiplexers instead. In shift the port is timed against ``clk_scan`` with its 10 ns budget, and the scan flops' D checks are cut. In capture every ``SCE`` pin and SRAM enable is bounded at 40 ns from the port, the test program's lead of ``tst_scan_en`` over a capture request.
- In shift and capture ``rst_n`` is bounded at 6.998 ns into every clear, the controllers' reset synchronizers included.

``scripts/report_exceptions.tcl`` (``make exceptions``, and ``make exceptions-placed`` in CI) traces every excepted endpoint of each mode to its row of the table and its bound.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - constraints
     - result of ``scripts/report_exceptions.tcl`` on the layout of ``dffec02``
   * - the clock-to-clock constraints of ``dffec02``
     - FAIL, 6,833 findings: the Gray pointers bounded at 8.0 ns where the table gives 6.998 ns, the acknowledge at 20 ns, five rows of func mode matching nothing
   * - the constraints of ``debc910``, with ``set_max_delay -ignore_clock_latency 20.0 -from [get_clocks clk_apb] -to [get_clocks clk_apb]`` added to ``func.sdc``
     - FAIL, 226 findings: ``u_apb.req_addr[12]$_DFFE_PP0P_/RESET_B (from clk_apb, bound 20.000 ns) is of no kind in the crossing table``, and the other APB-domain endpoints
   * - the constraints of ``debc910``
     - PASS

Endpoints
---------

Sign-off's figures, before and after, count each endpoint at two corners.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - constraints
     - exceptions
     - timed endpoints
     - excepted endpoints
   * - whole sign-off at ``5b9acf5``
     - ``13d6378``
     - clock to clock
     - 43
     - 45,986
     - 25,706
   * - ``signoff run --only slack,...`` (``build/signoff/sdc_new``)
     - ``dffec02``
     - ``debc910``
     - 67
     - 52,727
     - 38,322
   * - whole sign-off, ``build/signoff/r1``
     - ``4023281``
     - ``4023281``
     - 66
     - 52,727
     - 38,322

The own report on the layout of ``4023281`` (``make exceptions``, ``exceptions.txt`` in this folder) gives what makes up the excepted endpoints, one count per endpoint:

.. list-table::
   :header-rows: 1

   * - mode
     - crossing endpoints
     - ``rst_n`` into clears
     - ``tst_scan_en`` into ``SCE`` pins and SRAM enables
     - other
     - total
   * - func
     - 123 (Gray pointers 36, APB request and data 51, acknowledge and answer 34, ``core_ready`` 1, core reset state 1)
     - 10 (reset synchronizers)
     - 0
     - 2 (capture requests)
     - 135
   * - shift
     - 0
     - 6,293 (6,289 scanned flops, 4 controller reset synchronizers)
     - 0, timed against ``clk_scan``
     - 2 (capture requests)
     - 6,295
   * - capture
     - 123 (as func, the core reset state from ``rst_n``)
     - 6,293
     - 6,305
     - 2 (capture requests), 8 (``tst_so``)
     - 12,731

The crossing exceptions proper cover 135 endpoints in func and 133 in capture, as before. The rise of the excepted count comes from ``tst_scan_en``: its 6,305 ``SCE`` pins and SRAM enables were held constant in capture before and are now bounded there. The rise of the timed count comes from the same pins, now timed in shift and capture.

Slack
-----

Whole sign-off on the layout of ``4023281`` (``build/signoff/r1``): setup +0.392 ns at the slow corner in every mode, hold +0.111 ns in every mode and corner, 63 of 63 slack items. The worst slack of each bounded group, on the flow's timer with the routed SPEF (``make closure-report``):

.. list-table::
   :header-rows: 1

   * - paths
     - modes
     - setup, slow
     - hold, fast
   * - Gray pointers, core to link and link to core
     - func, capture
     - +6.071 ns, +6.169 ns
     - false path
   * - APB request, held data, acknowledge and answer
     - func, capture
     - +4.226 ns, +4.290 ns
     - false path
   * - ``rst_n`` into the controllers' reset synchronizers
     - func, shift, capture
     - +6.483 ns
     - false path
   * - ``rst_n`` into every clear
     - shift, capture
     - +1.054 ns
     - false path
   * - ``tst_scan_en`` into every ``SCE`` pin
     - shift; capture
     - +23.247 ns; +22.519 ns
     - +0.885 ns; false path
   * - ``tst_scan_en`` into the SRAM enables
     - shift; capture
     - +24.292 ns; +23.644 ns
     - +0.180 ns; false path
