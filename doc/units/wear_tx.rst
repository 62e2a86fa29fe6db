Wear output
===========

The wear output takes the record words from the refiner and drives the east valid/ready port. The
module is ``rpe_wear_tx``. It holds an output register, which drives ``wear_valid`` and
``wear_data`` with no logic after it, and one skid register in front of it.

Operation
---------

The output register loads whenever it is empty or the receiver takes its word, that is when
``wear_valid`` is low or ``wear_ready`` is high. ``wear_ready`` drives this load enable directly.
The receiver's ready is not registered, because a registered ready arrives one cycle late and the
port could then move only every other word. The 5.0 ns input budget leaves about 5.8 ns inside the
block for the path from the pin to the enables of the 33 output flops and the skid register.

The refiner sees ``rec_ready`` high whenever the skid register is empty. A word accepted in a cycle
in which the output register holds its word goes to the skid register, and ``rec_ready`` is low in
the next cycle. When the output register loads, it takes the skid word first.

With ``wear_ready`` high the output register loads in every cycle and the skid register stays
empty, so every word offered by the refiner leaves one cycle after it is accepted and the port moves
one word a cycle. With ``wear_ready`` random, every word leaves exactly once and in order, and a
word on the port is held until it is taken.

The unit counts the words that leave the port and pulses ``record_sent`` after every 259th, for the
RECORDS counter and for buffer control, which ends the refine state on it.

Reset
-----

``wear_valid`` is cleared by the port reset, which asserts with the ``core_rst_n`` pin without
waiting for a clock edge, so the port offers nothing while the logic behind it is in reset. The
skid register and the word counter clear with the core reset. ``wear_data`` has no reset and is
valid only with ``wear_valid``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and core reset
   * - ``rst_port_n``
     - in
     - 1
     - port reset, clears ``wear_valid``
   * - ``rec_valid``, ``rec_data``, ``rec_ready``
     - in, in, out
     - 1, 32, 1
     - record words from the refiner
   * - ``wear_valid``, ``wear_data``, ``wear_ready``
     - out, out, in
     - 1, 32, 1
     - east port
   * - ``record_sent``
     - out
     - 1
     - one cycle after the last word of a record has left

Testbench
---------

``tb/unit/wear_tx_tb.sv`` sends a counting sequence with ``wear_ready`` high, random, and rarely
high, and with the refiner's words offered at random. It checks one word a cycle with
``wear_ready`` high, every word exactly once and in order, the record count, and ``wear_valid`` low
from the moment the port reset asserts. ``record_sent`` must be high in the cycle after each
record's last take and low in every other cycle, in each of these patterns.

Reference model
---------------

``takes`` in ``model/wear_tx.py`` gives the cycle in which the port takes each word of a record,
from the cycle of the refiner's last handover and the cycles for which ``wear_ready`` is held low
while a given word waits. Buffer control's model uses it to time ``record_sent``.
``model/test_wear_tx.py`` checks one take a cycle with ``wear_ready`` high, stalls at word 257 and
at earlier words (where the refiner stalls as well once the skid register is full), several stalls
in one record, and the two cycles from the last handover to ``record_sent``.
