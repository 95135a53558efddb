Alignment markers 64 beats apart
================================

The testbench's ``skew`` run failed on link 1, which had lane 3 32 beats ahead of the other lanes and
markers every 64 beats.

.. code-block:: text

   BENCH FAIL skew at cycle 9715: link 1 made no retry request for 0010 within 15 cycles

Lane 3's markers arrived exactly 32 beats after the other lanes' markers of one group and 32 beats
before those of the next. Both pairings give a skew of 32, so nothing on the wire tells them apart, and
the deskew paired lane 3 with the wrong group. Every frame that touched lane 3 then mixed blocks 64
beats apart. The specification's two numbers, markers at least 64 beats apart and 32 beats of
compensation, contradicted each other at this point.

The specification now requires markers at least 65 beats apart, and the design's marker age counter
is one bit wider. With markers 65 beats apart the wrong pairing needs 33 beats of skew, which the
deskew rejects. The run passes since.
