Buffer control
==============

Buffer control decides which of the three profile buffers (``u_prof0`` to ``u_prof2``) each stage
works on, when the search and the refine start, and which profile is lost when no buffer is left.
The module is ``rpe_buffer_ctrl``. It runs on the free core clock and has no datapath beyond the
profile data that it keeps for each buffer.

Buffer states
-------------

Each buffer is in one of five states. A buffer passes through them in this order and never skips
back, except that a filled buffer can be taken over by a new profile.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves it when
   * - free
     - holds nothing of use
     - a ``fill_open`` is granted this buffer
   * - fill
     - the resampler writes the open profile into it
     - ``fill_close``
   * - filled
     - complete, waiting for the search
     - the search is free (oldest filled buffer first), or a new profile takes it over
   * - search
     - the correlation search reads it
     - 2,250 cycles after the search started, once the refine is free
   * - refine
     - the refiner reads it and sends its record
     - ``refine_done``

Normal operation
----------------

A ``fill_open`` is granted the lowest-numbered free buffer, in the same cycle, on ``fill_grant`` and
``fill_buffer``. The profile sequence number (six bits, counting every ``fill_open`` since the core
reset, lost profiles included) is stored with the buffer.

At ``fill_close`` the buffer becomes filled, with the ``fill_n_valid`` and ``fill_flags`` of the
profile. If the search is free it starts in the same cycle, and ``search_start`` is high in the next
one together with ``search_n_valid``. The search's ``o_star``, ``theta0`` and ``few_points`` are
stored with the buffer at ``search_done``.

Exactly 2,250 cycles after ``search_start`` the buffer is handed to the refine, and
``refine_start`` is high with the buffer's data on ``refine_n_valid``, ``refine_o_star``,
``refine_theta0``, ``refine_seq`` and ``refine_flags``. The search is free from the handoff on, so a
filled buffer can start its search in the handoff cycle itself. If the refine is still busy, the
handoff waits and happens in the cycle of ``refine_done``.

A search is therefore never cut short or restarted by a new profile, and a late column 0 never
delays the record of the profile before it.

The refine state lasts until the record's last word has been taken at the east port.
``refine_done`` is the wear output's ``record_sent``, which is high in the cycle after the edge at
which word 258 is taken at the port with ``wear_valid`` and ``wear_ready`` both high. If that edge
is t, the refine state ends at edge t + 1, and a waiting handoff or a ``fill_open`` that takes effect
at edge t + 1 already finds the buffer free. ``refine_active`` and STATUS bit 3 are registered low
at edge t + 1 unless a handoff fills the refine state again at that edge. The buffer therefore stays
in refine state while the last words of the record wait in the output and skid registers of the
wear output.

Order within a cycle
~~~~~~~~~~~~~~~~~~~~

Several events can fall in one cycle. They take effect in this order, each seeing the result of the
ones before it:

1. ``refine_done`` frees the refined buffer.
2. The handoff, if due and the refine is free.
3. ``fill_close`` makes the filling buffer filled.
4. The search start, if the search is free and a buffer is filled.
5. ``fill_open`` takes a buffer.

A profile that closes in the cycle of a handoff thus starts its search at once, and a buffer freed by
``refine_done`` can be granted to a ``fill_open`` in the same cycle.

Lost profiles
-------------

A ``fill_open`` that finds no free buffer takes over the oldest filled buffer, whose profile is
discarded. With no filled buffer either, the new profile is dropped whole, ``fill_grant`` stays low
and the resampler ignores it. Both cases pulse ``dropped`` for the DROPPED counter, and in both the
receiver still returns every point's credit. A waiting profile is preferred to a new one for
discarding because its record is already late.

Buffers run out only when the refine is held by ``wear_ready`` or when profiles close faster than
one per 2,250 cycles. With ``wear_ready`` held low, the search keeps its buffer after its 2,250
cycles, one more profile fills and waits, and every later column 0 takes the waiting buffer over.
When ``wear_ready`` returns, the held record finishes, the searched profile goes to the refine and
the rotation resumes with the profile that was waiting.

A ``fill_open`` while a buffer is still in fill state, with no ``fill_close`` in the same cycle, is
outside the resampler's protocol. The filling profile is then dropped and counted, and its buffer
becomes free.

Latency
-------

With ``wear_ready`` high and one profile per line, the last wear word of a profile is taken by the
receiver 4,439 cycles after the edge that captured the profile's last stripe point:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - stripe receiver, last point to ``pt_close`` (``RX_LATENCY`` + ``CLOSE_TIMEOUT``)
     - 2 + 176
   * - calibration mapper and resampler input register, to ``fill_close``
     - 10 + 1
   * - ``search_start`` register
     - 1
   * - search to handoff
     - 2,250
   * - ``refine_start`` to the refiner's first edge
     - 1
   * - refine and record, last word taken at the wear port
     - 1,998
   * - total
     - 4,439

The receiver's timeout, ``CLOSE_TIMEOUT`` in ``rpe_pkg``, is the 190 cycles of the fill close less
the 14 cycles of the pipeline ahead of the search, so ``search_start`` comes exactly 190 cycles after
the last point's capture. The total is inside the plan's bound of 190 + 2,250 + 2,048 = 4,488
cycles, because the last word is taken 49 cycles inside the refine's 2,048, and inside the
specification's 4,750. The search ends 2,092 cycles after ``search_start`` at 8 lanes and the
refine 2,000 cycles after ``refine_start``, so neither stage holds up a handoff.

A profile that closes while the search is busy waits for it, and its latency grows by the wait. This
happens only to a profile that ends early (a missing tail or an early column 0), which can wait up
to 2,250 cycles.

In continuous streaming ``search_start`` comes 13 cycles before the capture of the next line's
column 0. The correlation lanes run from 6 to 2,055 cycles after ``search_start`` and the refiner
for 1,998 cycles from the edge after ``refine_start``. Both clock gates are therefore off through
each line's blanking, except its last 7 cycles for the lanes and its last 12 for the refiner, where
their stages start.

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
   * - ``profile_open``
     - in
     - 1
     - the receiver's ``pt_open``
   * - ``profile_mapped``
     - in
     - 1
     - the mapper's ``mp_close``
   * - ``fill_open``, ``fill_close``
     - in
     - 1, 1
     - from the resampler
   * - ``fill_n_valid``, ``fill_flags``
     - in
     - 9, 3
     - with ``fill_close``: targets written, {order, overrun, incomplete}
   * - ``fill_grant``, ``fill_buffer``
     - out
     - 1, 2
     - answer to ``fill_open`` in the same cycle
   * - ``write_active``, ``write_buffer``
     - out
     - 1, 2
     - the buffer in fill state, which takes the resampler's writes
   * - ``search_start``, ``search_n_valid``
     - out
     - 1, 9
     - search start pulse and the profile's target count
   * - ``search_active``, ``search_buffer``
     - out
     - 1, 2
     - the buffer in search state
   * - ``search_done``, ``o_star``, ``theta0``, ``few_points``
     - in
     - 1, 9, 16, 1
     - search result
   * - ``refine_start``
     - out
     - 1
     - refine start pulse
   * - ``refine_n_valid``, ``refine_o_star``, ``refine_theta0``, ``refine_seq``, ``refine_flags``
     - out
     - 9, 9, 16, 6, 6
     - the profile's data, valid from ``refine_start`` until the next one. ``refine_flags`` is
       {0, 0, few points, order, overrun, incomplete}.
   * - ``refine_active``, ``refine_buffer``
     - out
     - 1, 2
     - the buffer in refine state
   * - ``refine_done``
     - in
     - 1
     - ``record_sent`` of the wear output, high in the cycle after the record's last word is taken
       at the east port
   * - ``status``
     - out
     - 4
     - STATUS bits 3:0
   * - ``opened``, ``dropped``
     - out
     - 1, 1
     - counter pulses for PROFILES and DROPPED, one cycle after ``fill_open``

STATUS
------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - High while
   * - 0
     - busy
     - any of bits 1 to 3, or a buffer is filled
   * - 1
     - fill open
     - a profile is open anywhere between the receiver and the resampler, granted or not
   * - 2
     - search busy
     - a buffer is in search state
   * - 3
     - refine busy
     - a buffer is in refine state

Bit 1 counts profiles from ``pt_open`` to ``mp_close`` as well as the fill state, so that a profile
dropped for lack of a buffer still keeps the calibration tables busy while the mapper reads them.
STATUS is registered and follows the events by one cycle.

Reference model
---------------

``model/buffer_ctrl.py`` steps the same registers cycle by cycle. ``simulate`` runs it against
scripted inputs and returns the output events, and ``schedule`` gives the outcome of each profile
of a stream. The model raises ``refine_done`` in the cycle after the port takes the record's last
word, and times that take from the refiner's handover with any ``wear_ready`` stalls at the port
(``model/wear_tx.py``).

``model/test_buffer_ctrl.py`` checks the rotation in a steady stream, a next column 0 that comes
1,000 cycles late, a short profile that closes 500 cycles into a search, profiles faster than the
line rate and random streams with stalls at the port. It also holds a record at the port from word
257 across three column 0s (``test_held_record``), and places the last take in the cycle before
the ``fill_open`` of a column 0 and in that cycle itself (``test_freed_after_last_take``). In the
first case the ``fill_open`` finds the buffer free, and in the second one more profile is lost.

The same script writes the vectors that the unit testbench ``tb/unit/buffer_ctrl_tb.sv`` compares
with the RTL event by event. Random vectors stall some records at the port, ``--case held`` holds a
record at word 257 for four lines, and ``--case edge`` puts its last take in the cycle before a
``fill_open``. The testbench drives ``refine_done`` in the cycle after each take and checks that the
refine state lasts until ``refine_done`` and ends in the next cycle, unless a handoff starts the
next refine there.
