Runs
====

Each flow run that decided something has a short record in this folder, and
every run is a row of the table below. Timing figures are at SS in ps, and
cell area is the synthesized standard-cell area unless the note says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 11 9 8 6 6 6 7 6 11 20

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC count
     - Cell area
     - Note
   * - First synthesis
     - 711cfba with uncommitted files
     - ``ndp_rank``
     - synth
     - not run
     - not run
     - not run
     - not run
     - not run
     - 7,665.7 um2
     - 57,849 cells at 8 lanes, 2.2 times the estimate. The same run went on
       through the power grid and stopped at the scan swap on the chain
       limit. Record: First synthesis.
   * - First synthesis
     - 711cfba with uncommitted files
     - ``craton_ndp``
     - synth
     - not run
     - not run
     - not run
     - not run
     - not run
     - 15,363.7 um2 with the 16 memories
     - 16,460 cells with the ranks as black boxes. Record: First synthesis.
