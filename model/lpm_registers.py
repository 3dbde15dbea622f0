# AHB-Lite register slave reference

from collections import namedtuple

MASK32 = 0xFFFFFFFF

# htrans
IDLE, BUSY, NONSEQ, SEQ = range(4)
WORD = 2

# register addresses
DATA0, DATA1, DATA2, DATA3, COMMAND, STATUS = range(0, 0x18, 4)

# STATUS bits
STATUS_BUSY = 1 << 0
STATUS_RESET_SEEN = 1 << 1
STATUS_TIMEOUT = 1 << 2
STATUS_IN_RESET = 1 << 3
STATUS_ERROR_SEEN = 1 << 4

# STATUS bits 31:16, read only: base release 2.2 in BCD, metal revision 0
BASE_RELEASE = 0x22
METAL_REVISION = 0x00
STATUS_REVISION = BASE_RELEASE << 24 | METAL_REVISION << 16


# One data-phase cycle, hrdata judged only in the bits of known
class Response(namedtuple('Response', 'hreadyout hresp hrdata known')):
    def reads(self, value):
        return self.hrdata is not None and (value ^ self.hrdata) & self.known == 0


class RegisterSlave:
    # Start as after hresetn with the engine idle
    def __init__(self):
        self.data = [None] * 4
        self.command = None
        self.reset_seen = 1
        self.timed_out = 0
        self.error_seen = 0
        self.request = 0
        self.phase = 'idle'
        self.write = 0
        self.address = 0

    # Step one hclk cycle and give this cycle's data-phase response
    # The engine inputs are the synchronizer outputs in this cycle. A held
    # COMMAND write ends in the cycle in which the acknowledge is seen high and
    # is aborted in the cycle in which IN_RESET is seen, because the guide gives
    # only the range of the wait and leaves its count to the engine.
    def step(self, hsel=0, haddr=0, htrans=IDLE, hwrite=0, hsize=WORD, hwdata=0, hready=None,
             hresetn=1, busy=0, in_reset=0, acknowledge=0, timeout=0):

        # follow AMBA during reset
        if not hresetn:
            self.reset_seen = 1
            self.timed_out = timeout
            self.error_seen = 0
            self.request = 0
            self.phase = 'idle'
            return Response(1, 0, None, 0)

        # answer the data phase
        current = self.phase
        waiting = current
        ready = 1
        error = 0
        hrdata = None
        known = 0
        clear = 0
        if current == 'read':
            hrdata, known = self.read(busy, in_reset, timeout)
        elif current == 'write' and acknowledge:
            # Hold COMMAND too until the acknowledge falls, and judge BUSY and
            # IN_RESET only then
            ready = 0
        elif current == 'write' and self.address == COMMAND:
            # A refused write issues nothing, but COMMAND still reads back the
            # last value written
            ready = 0
            self.command = hwdata
            if busy or in_reset:
                error = 1
                waiting = 'error_last'
            else:
                self.request = 1
                waiting = 'capture'
        elif current == 'write' and self.address == STATUS:
            clear = hwdata
        elif current == 'write':
            self.data[self.address // 4] = hwdata
        elif current == 'capture' and in_reset:
            ready = 0
            error = 1
            self.request = 0
            waiting = 'error_last'
        elif current == 'capture' and acknowledge:
            self.request = 0
        elif current == 'capture':
            ready = 0
        elif current == 'error':
            ready = 0
            error = 1
            waiting = 'error_last'
        elif current == 'error_last':
            error = 1

        # update the sticky bits
        self.reset_seen = int(bool(in_reset or (self.reset_seen and not clear & STATUS_RESET_SEEN)))
        self.timed_out = int(bool(timeout or (self.timed_out and not clear & STATUS_TIMEOUT)))
        self.error_seen = int(current == 'error_last' or (self.error_seen and not clear & STATUS_ERROR_SEEN))

        # take the next address phase
        if hready is None:
            hready = ready
        elif current != 'idle' and hready != ready:
            raise ValueError(f'hready {hready} differs from hreadyout {ready} in this slave data phase')
        if not ready:
            self.phase = waiting
        elif not (hsel and hready and htrans in (NONSEQ, SEQ)):
            self.phase = 'idle'
        elif hsize != WORD or haddr not in (DATA0, DATA1, DATA2, DATA3, COMMAND, STATUS):
            self.phase = 'error'
        else:
            self.phase = 'write' if hwrite else 'read'
            self.address = haddr

        # The guide leaves hrdata free in writes, IDLE and ERROR responses.
        return Response(ready, error, hrdata, known)

    def read(self, busy, in_reset, timeout):
        if self.address == COMMAND:
            value = self.command
        elif self.address != STATUS:
            value = self.data[self.address // 4]
        else:
            value = (STATUS_REVISION | busy * STATUS_BUSY | self.reset_seen * STATUS_RESET_SEEN
                     | self.timed_out * STATUS_TIMEOUT | in_reset * STATUS_IN_RESET
                     | self.error_seen * STATUS_ERROR_SEEN)
            known = MASK32

            # A sticky bit whose cause is first seen in the read cycle may read either way.
            if in_reset and not self.reset_seen:
                known &= ~STATUS_RESET_SEEN
            if timeout and not self.timed_out:
                known &= ~STATUS_TIMEOUT
            return value, known

        # DATA and COMMAND have no reset
        if value is None:
            return None, 0
        return value, MASK32
