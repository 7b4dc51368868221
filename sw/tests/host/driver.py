# ctypes binding of the driver library

import ctypes
import os

from emulator import LANES, SUBCARRIERS

TAPS = 256

READ = ctypes.CFUNCTYPE(ctypes.c_uint32, ctypes.c_void_p, ctypes.c_uint16)
WRITE = ctypes.CFUNCTYPE(None, ctypes.c_void_p, ctypes.c_uint16, ctypes.c_uint32)
WAIT = ctypes.CFUNCTYPE(ctypes.c_uint64, ctypes.c_void_p, ctypes.c_uint32)

OK, PARTIAL, TIMEOUT, NO_DEVICE, BAD_ARGUMENT, FAILED = 0, 1, -1, -2, -3, -4


class Hooks(ctypes.Structure):
    _fields_ = [("user", ctypes.c_void_p), ("read", READ), ("write", WRITE), ("wait_us", WAIT)]


class Config(ctypes.Structure):
    _fields_ = [("frame_length", ctypes.c_uint16), ("qualify_time", ctypes.c_uint16),
                ("thresholds", ctypes.c_uint32), ("skew_limit", ctypes.c_uint16),
                ("tick_period", ctypes.c_uint32), ("tick_pin", ctypes.c_uint8),
                ("start_value_enable", ctypes.c_uint8), ("start_value", ctypes.c_uint8),
                ("irq_enable", ctypes.c_uint8), ("disable_mask", ctypes.c_uint16),
                ("dv_gate_mask", ctypes.c_uint16), ("err_gate_mask", ctypes.c_uint16),
                ("target", ctypes.c_int8 * LANES)]


class LaneTraining(ctypes.Structure):
    _fields_ = [("target", ctypes.c_int8), ("rule", ctypes.c_uint8), ("margin", ctypes.c_int16),
                ("low_end", ctypes.c_int16), ("high_end", ctypes.c_int16),
                ("readings", ctypes.c_uint16), ("voided", ctypes.c_uint16), ("placed_end", ctypes.c_uint8)]


class Training(ctypes.Structure):
    _fields_ = [("lane", LaneTraining * LANES), ("bit_taps", ctypes.c_uint16),
                ("bit_measured", ctypes.c_uint8), ("duty_measured", ctypes.c_uint8),
                ("duty_taps", ctypes.c_int16 * SUBCARRIERS), ("steps", ctypes.c_uint32),
                ("elapsed_us", ctypes.c_uint32), ("untrained", ctypes.c_uint16)]


class Scan(ctypes.Structure):
    _fields_ = [("low", ctypes.c_int16), ("high", ctypes.c_int16), ("state", (ctypes.c_uint8 * TAPS) * LANES)]


STRUCTURES = {"tineola_hooks": Hooks, "tineola_config": Config, "tineola_lane_training": LaneTraining,
              "tineola_training": Training, "tineola_scan": Scan}


def layout_differences(probe_output):
    """Sizes and offsets of the header that the ctypes structures above do not match."""
    found = []
    for line in probe_output.splitlines():
        name, value = line.split()
        value = int(value)
        if "." in name:
            structure, member = name.split(".")
            if structure in STRUCTURES:
                actual = getattr(STRUCTURES[structure], member).offset
                if actual != value:
                    found.append(f"{name} at {actual}, header {value}")
        elif name in STRUCTURES and ctypes.sizeof(STRUCTURES[name]) != value:
            found.append(f"sizeof {name} {ctypes.sizeof(STRUCTURES[name])}, header {value}")
    return found


class Driver:
    """One driver context bound to an emulated device."""

    def __init__(self, library_path, device, context_size):
        self.library = ctypes.CDLL(os.path.abspath(library_path))
        self.device = device
        self.context = ctypes.create_string_buffer(context_size)

        # keep the callbacks alive as long as the context
        self.callbacks = (READ(self._read), WRITE(self._write), WAIT(self._wait))
        self.hooks = Hooks(None, *self.callbacks)
        for name, arguments in (("tineola_init", [ctypes.c_void_p, ctypes.POINTER(Hooks)]),
                                ("tineola_power_up", [ctypes.c_void_p, ctypes.POINTER(Config), ctypes.c_uint32]),
                                ("tineola_train", [ctypes.c_void_p, ctypes.c_uint16, ctypes.POINTER(Training)]),
                                ("tineola_scan_taps", [ctypes.c_void_p, ctypes.c_uint16, ctypes.c_int8,
                                                       ctypes.c_int8, ctypes.POINTER(Scan)]),
                                ("tineola_set_targets", [ctypes.c_void_p, ctypes.c_uint16,
                                                         ctypes.POINTER(ctypes.c_int8 * LANES), ctypes.c_uint32])):
            function = getattr(self.library, name)
            function.argtypes = arguments
            function.restype = ctypes.c_int
        status = self.library.tineola_init(self.context, ctypes.byref(self.hooks))
        self.check(status, "tineola_init")

    def _read(self, user, address):
        try:
            return self.device.read(address) & 0xFFFFFFFF
        except Exception as error:  # an exception cannot cross the C frames
            self.device.errors.append(f"read 0x{address:04X}: {error!r}")
            return 0

    def _write(self, user, address, value):
        try:
            self.device.write(address, value)
        except Exception as error:
            self.device.errors.append(f"write 0x{address:04X}: {error!r}")

    def _wait(self, user, microseconds):
        try:
            return self.device.wait_us(microseconds)
        except Exception as error:
            self.device.errors.append(f"wait_us {microseconds}: {error!r}")
            return 1 << 60

    def check(self, status, what):
        if self.device.errors:
            raise AssertionError(f"{what}: emulator errors: {self.device.errors[:3]}")
        return status

    def power_up(self, frame_length=6144, loss_frames=5, timeout_us=200000):
        config = Config()
        config.frame_length = frame_length
        config.qualify_time = 400 if frame_length == 4096 else 750
        config.thresholds = 5 | 3 << 8 | loss_frames << 16
        status = self.library.tineola_power_up(self.context, ctypes.byref(config), timeout_us)
        return self.check(status, "tineola_power_up")

    def train(self, mask=0xFFFF):
        training = Training()
        status = self.library.tineola_train(self.context, mask, ctypes.byref(training))
        return self.check(status, "tineola_train"), training

    def scan(self, mask, low, high):
        scan = Scan()
        status = self.library.tineola_scan_taps(self.context, mask, low, high, ctypes.byref(scan))
        return self.check(status, "tineola_scan_taps"), scan

    def set_targets(self, mask, targets, timeout_us=100000):
        values = (ctypes.c_int8 * LANES)(*targets)
        status = self.library.tineola_set_targets(self.context, mask, ctypes.byref(values), timeout_us)
        return self.check(status, "tineola_set_targets")
