Coverage build and the ingress hash
===================================

The sign-off command's coverage check builds the testbench with line and
branch coverage in the simulator. In that build the smoke run failed at its
first descriptor::

    ERROR cycle 314 [smoke_connection]: verdict0 mismatch, descriptor taken at cycle 300

The verdict came back with the handle of slice 6, set 181, where the model
expected slice 2, set 41, so the hash in ``nat_ingress`` was wrong in that
build alone. The plain build, which every other check uses, gave the right
hash. A 25-line reduction showed the cause: the row index of the CRC matrix
came from a function call (``hash_bit(j)``) inside the ``for`` loop of an
``always_ff``, and the coverage build computes that call wrongly. The same
rows read with the index written out in the loop are right in both builds.

.. list-table::
   :header-rows: 1

   * - Build
     - Rows read by a table
     - Rows read by the function call
     - Reference
   * - plain
     - d16fe8 b9eb1a
     - d16fe8 b9eb1a
     - d16fe8 b9eb1a
   * - coverage
     - d16fe8 b9eb1a
     - a2dfd0 73d634
     -

Fix (fe36cc7): the index is written out in the loop as
``(j < 8) ? j : j + 8`` and the function is gone. The hash, the netlist's
function and every bench result are unchanged. Four register tests were
added to the ``registers`` run for the lines the bench had not reached
(a write without byte 0's strobe, write and read responses held by their
ready, a tick period above 2^24).

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``nat_slice``
     - 100%
     - 100%
   * - ``nat_top``
     - 100%
     - 100%

The figures are from sign-off's coverage check on 247cd5a (the slice's
whole run and a coverage-only run of the top). No line or
branch is excluded.
