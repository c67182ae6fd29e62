Path classes on the routed levels
=================================

The path class report times both levels flat in the functional mode, with the routed top's
netlist and extraction and each partition's own routed netlist and extraction read under its
six instances, the top's functional constraints from synthesis and the SRAM derate of the
partition. It gives the worst setup slack at SS and the worst hold slack at FF of seven classes,
each defined by from, through and to patterns at the top of the report's script, and it fails
where a pattern matches no pin or a class has no timed path. The crossbar and broadcast class
takes the paths that start or end at a crossbar or credit broadcast register and pass through a
top cell placed within 60 um of the PLL's outline (4,715 such cells on release 2.2's top, 4,652
on the grade's).

Release 2.2 is ECO 1's routed top with the 850 MHz partition, timed by ``make
eco1-path-classes``. The 950 MHz grade's two levels are timed by ``make GRADE=950
path-classes``. All four layouts were built from the files of commit ``9de2bd5``, and the report
ran at commit ``c88b21e`` and again at ``75bf89c`` with the same figures, and once more on the layouts of release 3.1's run (``95fb18f``), again with the same figures, two sessions of four
threads side by side, about 11 s each.

Figures
-------

Slack in ps. The last column gives the endpoint of the least of the row's four figures.

.. list-table::
   :header-rows: 1
   :widths: 22, 10, 10, 10, 10, 38

   * - class
     - 850 MHz setup SS
     - 850 MHz hold FF
     - 950 MHz setup SS
     - 950 MHz hold FF
     - worst endpoint
   * - switch allocator loop
     - +102.8
     - +26.2
     - +85.6
     - +18.7
     - ``u_switch_alloc.length_delay_q[2][1]$_DFF_P_/D`` (950 MHz hold)
   * - crossbar and broadcast near the PLL
     - +135.0
     - +15.1
     - +333.1
     - +22.9
     - ``u_switch_alloc.gen_link[5].gen_reserve[2].reserved_count_q[6]$_SDFF_PP0_/D`` (850 MHz hold)
   * - link and host ports
     - +43.5
     - +16.2
     - +10.9
     - +4.0
     - ``u_inject1.input_data[61]$_DFF_P_/D`` (950 MHz hold)
   * - SRAM reads and writes
     - +212.0
     - +16.9
     - +115.8
     - +21.6
     - ``u_port_zp/u_input_buffer.u_sram_high.u_macro/wdata_in[61]`` (850 MHz hold)
   * - clock-gate enables
     - +69.4
     - +62.5
     - +50.4
     - +53.8
     - ``u_port_xp/u_link_rx.u_data_gate.u_icg/ENA`` (950 MHz setup)
   * - reset fan-out
     - +235.1
     - +30.5
     - +215.9
     - +29.8
     - ``u_clock_reset.u_mgmt_running_sync.sync_stage$_DFF_P_/D`` (950 MHz hold)
   * - partition ports
     - +43.5
     - +28.2
     - +10.9
     - +4.4
     - ``u_port_yn/u_link_rx.in_word[96]$_DFF_P_/D`` (950 MHz hold)

Some lines of the two reports, the grade's first:

::

  path_classes: SS link and host ports: setup 10.9 ps, link_xp_in_rev[4] -> u_port_xp/u_link_tx.rev_word[4]$_DFF_P_/D
  path_classes: FF link and host ports: hold 4.0 ps, host_in1_data[61] -> u_inject1.input_data[61]$_DFF_P_/D
  path_classes: SS crossbar and broadcast near the PLL: setup 333.1 ps, u_xbar.route_onehot_q[7][4]$_DFF_P_/QN -> u_xbar.gen_output[7].out_word_q[95]$_DFF_P_/D

  path_classes: SS crossbar and broadcast near the PLL: setup 135.0 ps, u_credit_bcast.link_count[184]$_DFF_P_/QN -> u_switch_alloc.free_adaptive_q[5][6]$_SDFF_PP0_/D
  path_classes: SS SRAM reads and writes: setup 212.0 ps, u_port_zp/u_link_tx.u_replay_low.u_macro/rdata_out[57] -> u_port_zp/u_link_tx.link_out_fwd[153]$_SDFF_PP0_/D
  path_classes: FF reset fan-out: hold 30.5 ps, u_clock_reset.u_core_in_mgmt.sync_out$_DFF_PN0_/QN -> u_clock_reset.u_core_running_sync.sync_stage$_DFF_P_/D

On the grade's top the class near the PLL is held by the crossbar's last output, toward the
second reception port, and on release 2.2's top by the credit broadcast's counts into the
allocator. The link and partition port classes share their worst setup path in both, a link
input into its partition.

The least setup and hold over the classes, +43.5 and +15.1 ps on release 2.2's top and +10.9 and
+4.0 ps on the grade's, are the functional flat timing figures at SS and FF of the release 3.0
run record (Figures by grade), so the classes hold the worst path of each design.

Failures and what was not checked
---------------------------------

``make selftest-path-classes`` adds a class to the table through ``PATH_CLASSES_EXTRA`` and
passes only when the report then fails. A class whose pattern names a block that does not exist
stops the report before it times anything, and a class whose only endpoints are the scan
outputs, which the functional mode leaves untimed, stops it after the others are timed. ``make
GRADE=950 selftest-path-classes`` gave:

::

  path_classes: FAIL FF: misnamed allocator: no pin or port matches the from pattern u_switch_allocator.*/CLK
  path_classes: FAIL, a class could not be measured
  selftest: PASS path_classes_pattern refused its bad input
  path_classes: FAIL FF: scan outputs: no timed hold path
  path_classes: FAIL, a class could not be measured
  selftest: PASS path_classes_untimed refused its bad input

Only the functional mode was timed, setup only at SS and hold only at FF. The Pampas-RTR
specification (950 MHz speed grade, Clock tree) gives the grade's allocator loop +44.8 ps at SS
in the flow's timing of the top. The flat report reads +85.6 ps over every register pair of the
allocator and +95.8 ps to its grant and output select registers, given as an added class, on
these layouts, and the difference was not traced.
