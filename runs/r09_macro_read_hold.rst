r09: read data of the SRAM macros while not enabled
===================================================

The review of release 1.0 found two gaps in the macro models. The bench's
single-port model held ``rd_out`` while ``ce_in`` was low, where the kit's
simulation model drives it unknown. The message queues rely on the two-port
macro holding ``rdata_out`` while ``ren_in`` is low, and no view of the kit
states that. The run was made on commit 9e79900 with the model change below,
and the RTL is the frozen one.

Kit models
----------

The kit's model of ``fakeram_256x64`` acts on the rising edge of ``clk``.
With ``ce_in`` high it reads the addressed word into ``rd_out``, so a write
returns the old word, and with ``we_in`` high it writes. With ``ce_in`` low
or unknown it writes nothing and sets all 64 bits of ``rd_out`` unknown.
It also ORs the written data into the old word and spoils the whole array
when ``we_in`` or ``addr_in`` is unknown while enabled. Our model keeps its
plain write and does neither.

The kit's Verilog view of ``fakeregfile_128x64`` has the single-port pins
(``clk``, ``ce_in``, ``rd_out``) and not those of its LEF and Liberty. The
Liberty view gives ``rdata_out`` a read address and the rising edge of
``rclk``, with no enable. So nothing in the kit says what ``rdata_out`` does
after an edge with ``ren_in`` low.

The single-port model now sets ``rd_out`` unknown after every rising edge
with ``ce_in`` low, as the kit's model does. The two-port model is unchanged.

Single-port memory
------------------

The sign-off bench runs in Verilator, which has no unknown value, so the
twelve runs were also run in the four-state simulator (``make
four-state-bench``) at seeds 1, 2 and 3.

.. list-table::
   :header-rows: 1

   * - Bench
     - Two-port model
     - Runs passed
   * - sign-off bench, two states
     - holds while ``ren_in`` is low
     - 12 of 12
   * - four states, seeds 1 to 3
     - holds while ``ren_in`` is low
     - 12 of 12 at each seed
   * - four states, seeds 1 to 3
     - unknown after an edge with ``ren_in`` low
     - 6 of 12 at each seed

::

    PASS  design       14 of 14 items passed, 30 s
    PASS  bench        16 of 16 items passed, 46 s

The banks never use the read data of an edge without ``ce_in``. A bank
reads ``sram_read_data`` only in stage R, the cycle after ``read_go``, and
``read_go`` implies ``sram_enable``. Probes bound into the design for this
run, and not kept, confirmed it. Over the twelve runs of seed 1 the eight bank
macros saw 121,049 edges with ``ce_in`` low, each leaving the read data
unknown, but ``entry_read`` was never unknown with ``r_valid`` high, and no
East message was unknown while its valid was high. The depth bench also
passes with the new model.

The project checks that simulate the macros also pass with it, on the
routed netlist and parasitics of the current build: scan shift (21 chains
flushed), the reset check on the RTL and on the netlist (0 unknowns) and
idle power. The idle-power check read 0.402 mW idle against 15.041 mW
under load (2.7%), where the same check with the old model had read 0.403
and 14.991 mW. The cause of the 0.05 mW was not traced.

Two-port memory
---------------

``make read-hold-bench`` runs the same bench with a copy of the two-port
model that sets ``rdata_out`` unknown after a rising ``rclk`` edge with
``ren_in`` low. The same six runs fail at every seed, and this is also the
four-state bench failing on a bad input. At seed 1:

::

    FAIL legal: FAIL fld cycle 3342: e_dat payload 955 is 000000000000000000000000000000000000000000000000, expected 0c70f4f85b5ff3a40df897ceaa0ac2d94e3e57dfb740c592
    FAIL credit: FAIL fld cycle 6081: e_dat payload 8 is 000000000000000000000000000000000000000000000000, expected a915a7cd48c4be4a8dd8e64e08180b1b3d30bfbbd96dd016
    FAIL reset_core: FAIL fld cycle 1145: e_dat payload 79 is 000000000000000000000000000000000000000000000000, expected d02010d655af33f7093830a46a941ba8c694ba31a7efad29
    FAIL reset_ring: FAIL fld cycle 1240: e_dat payload 121 is 000000000000000000000000000000000000000000000000, expected 4e33e4004b6abae2e724d3b574b3484fd78665d3dd16fcc8
    FAIL datanum: FAIL fld cycle 1381: e_home message 00000000000000000000000000000000, expected 00000000b11cae822714cff4574b8ee1
    FAIL stall: FAIL fld cycle 764: e_dat payload 48 is 000000000000000000000000000000000000000000000000, expected 543ebdd7c90ba27da0e29c1abd1bf10dd096d3c8af510b24
    6 passed, 6 failed

To find every unit that depends on the hold, the read data were made
unknown in one unit's macros at a time, with a parameter of a copy of the
model set on that unit's instances.

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing runs, seed 1
     - Seed 2
     - Seed 3
   * - ``u_dat_queue``
     - legal, credit, reset_core, reset_ring, datanum, stall
     - the same six
     - the same six
   * - ``u_home_queue``
     - credit, reset_core, datanum
     - none
     - credit, datanum, stall
   * - ``u_snp_queue``
     - stall
     - stall
     - legal, reset_ring, stall
   * - ``u_rsp_queue``
     - none
     - none
     - none

All three failing units are instances of ``fld_msg_queue``, and the cause is
its middle stage. While ``mid_valid`` and ``mid_from_sram`` are high and
``out_full`` holds ``mid_advance`` low, ``mid_load`` is low, so
``store_read``, the macros' ``read_enable``, is low at that edge. ``mid_msg``
is still taken from ``read_msg``, the macros' ``read_data``, and it is
pushed into ``u_out_buffer`` at the next ``mid_advance``. In run legal at
seed 1, ``u_dat_queue`` reads an entry at the edge of cycle 3339, holds it
at cycle 3340 with ``out_full`` high and ``store_read`` low, and pushes the
unknown ``mid_msg`` at cycle 3341. The bench sees payload 955 at cycle 3342.
The bench takes East messages into two-state variables, so the unknown bits
show as zeros. An unknown home message also makes ``w_crd_dat`` and then
``n_err_report[31]`` unknown a few cycles later, which adds "control output
unknown after reset" failures to those runs.

``fld_rsp_queue`` uses its read data only in the cycle after a read
(``read_pending``). Its macros were read 1,413 times over the twelve runs of
seed 1, and ``read_entry`` was never unknown while ``read_pending`` was high.

The RTL is frozen, so the middle stage was not changed. Maceio-FLD plan
(Primitives) and Maceio-FLD integration notes (Memories) now state both
behaviours as requirements on the memories.

Not checked
-----------

- Gate-level simulation, coverage and mutants were not run with the new
  single-port model.
- The four-state bench is not part of the continuous integration targets.
- The results for the banks and the response queue come from three seeds
  and from reading the RTL. They are not a proof.
- The sign-off bench turns unknown read data into values, so its pass says
  nothing about them. Only the four-state runs do.
- The kit model's spoiling of the array on an unknown ``we_in`` or
  ``addr_in`` is not modelled.
- Whether a real two-port memory in place of ``fakeregfile_128x64`` holds its
  read data is not known, because the kit has no view that states it.
