Port buffers on the DAC path
============================

In release 1.0 a DAC code leaves its lane through the lane's port buffer
(BUFx2), crosses about 3 um to the top's pin and passes the top's port buffer
there. The top places one buffer at each of its 3,731 ports, 2,800 of them DAC
codes. Two ways to drop one of the two buffers were laid out and checked on the
build with the south-band fence and the spare cells.

Trial a: no buffer at the top's DAC ports
-----------------------------------------

The top's DAC nets were held while the ports were buffered, so the lane's
port buffer drove the top's pin directly. The top's placed standard cells fell
from 15,503 to 13,071, and setup at the top's own flow end was +97.1 ps.
Sign-off's electrical check failed::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 2130 ports meet logic with no buffer or pad between: dac_code_0[0],
        dac_code_0[100], dac_code_0[101], dac_code_0[102], dac_code_0[103] and 2125 more

The check asks for a buffer or pad between every port that switches and the
logic behind it, and takes a lane pin for logic: it does not see the lane's
own port buffer behind the pin. The other 670 DAC ports passed only because
repair had put a buffer on them. The check is the specification's sign-off,
so the top keeps a buffer at every port.

Trial b: no port buffer at the lane's DAC pins
----------------------------------------------

The lane's DAC nets were held while the lane's ports were buffered, so each
code register's output inverter (INVx1) drove the lane pin. The lane passed
electrical, slack and clocks (setup +41.7 ps, hold +7.7 ps), and the inverter
counts as the pin's buffer. At the top, however, the timing-driven global
placement put a buffer of its own (``rebuffer*``) on every one of the 2,800
nets from a lane pin to the top's port buffer, and the repair after global
routing a third on 832 of them:

=============================  ====================================
build                          buffers between lane pin and top pin
=============================  ====================================
release 1.0                    1 on 2,188, 2 on 371, 3 on 213, 4 on 28
trial b                        2 on 1,962, 3 on 832, 4 on 5, 6 on 1
both levels buffered (1.1)     1 on 1,984, 2 on 802, 3 on 14
=============================  ====================================

The worst clock-pin-to-DAC-pin delay at the top rose to 333.5 ps at SS
(``dac_code_1[280]``, six buffers), against 288.2 ps in trial a. Holding the
DAC nets against repair after ``buffer_ports`` changed nothing, since the
extra buffer is placed before it. The lane's port buffer therefore stays.

Outcome
-------

Both levels keep a buffer at every port, as in release 1.0. Each class of
port and its reason is in the specification (section Port buffers). The
fence of the code registers, not the buffers, is what shortens and evens out
the DAC path (run record release-1.1).
