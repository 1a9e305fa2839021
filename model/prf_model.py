from dataclasses import dataclass, field

NUM_PREGS = 112
PORTS = 8
BUSES = 8
WRITE_BUSES = range(4, 8)
ADDRESS_MASK = (1 << 64) - 1
COUNTER_MASK = (1 << 32) - 1

# A value the specification leaves undefined, or an input that is unknown
UNKNOWN = None


def _idle():
    return [0] * PORTS


def _unknown():
    return [UNKNOWN] * PORTS


class UndefinedInput(ValueError):
    pass


@dataclass
class CoreInputs:
    rd_valid: list = field(default_factory=_idle)
    rd_preg: list = field(default_factory=_idle)
    dst_valid: list = field(default_factory=_idle)
    dst_preg: list = field(default_factory=_idle)
    dst_int: list = field(default_factory=_idle)
    res_valid: list = field(default_factory=_idle)
    res_data: list = field(default_factory=_idle)
    res_tag: list = field(default_factory=_idle)

    @classmethod
    def unknown(cls):
        return cls(*(_unknown() for _ in range(8)))

    def unknown_fields(self):
        return [name for name, values in vars(self).items() if UNKNOWN in values]


@dataclass
class CoreOutputs:
    valid: list
    data: list
    tag: list


@dataclass
class _Cycle:
    normal: object  # True, False, or UNKNOWN before the first reset
    inputs: CoreInputs


class PrfModel:
    """Core-clock ports of prf_top, stepped one clk cycle at a time."""

    def __init__(self):
        self.file_data = [UNKNOWN] * NUM_PREGS
        self.file_tag = [UNKNOWN] * NUM_PREGS
        self.opd_valid = _unknown()
        self.opd_data = _unknown()
        self.opd_tag = _unknown()

        # Status of the coming cycle. No cycle before the first reset is trusted.
        self.normal = UNKNOWN
        self.reset_sampled = False
        self.reset_done = False
        self.history = [_Cycle(UNKNOWN, CoreInputs.unknown())] * 2

        self.block_idle = UNKNOWN
        self.read_idle = [UNKNOWN] * PORTS
        self.write_idle = [UNKNOWN] * len(WRITE_BUSES)

    def step(self, inputs, rst_n):
        outputs = CoreOutputs(list(self.opd_valid), list(self.opd_data), list(self.opd_tag))
        normal = self.normal
        if normal is True and inputs.unknown_fields():
            raise UndefinedInput("unknown input in a normal cycle: " + ", ".join(inputs.unknown_fields()))

        # OPERAND REGISTERS
        for port in range(PORTS):
            self._load_operand(port, normal, inputs)

        # FILE WRITES
        if normal is True:
            self._write(inputs)

        # IDLE COUNTERS
        if normal is True:
            self._count_idle(inputs)

        # RESET
        if normal is False:
            self.file_tag = [0] * NUM_PREGS
            self.block_idle = 0
            self.read_idle = [0] * PORTS
            self.write_idle = [0] * len(WRITE_BUSES)
            self.reset_done = True

        self.history = [self.history[1], _Cycle(normal, inputs)]
        if rst_n == 0:
            self.reset_sampled = True
            self.normal = False
        elif rst_n == 1:
            self.normal = True if self.reset_sampled else UNKNOWN
        elif self.reset_sampled:
            raise UndefinedInput("rst_n is unknown after the first reset")
        else:
            self.normal = UNKNOWN

        return outputs

    def _load_operand(self, port, normal, inputs):
        issue, announce = self.history
        issued = issue.inputs.rd_valid[port]

        if normal is UNKNOWN:
            self.opd_valid[port] = UNKNOWN
            self.opd_tag[port] = UNKNOWN
            self.opd_data[port] = UNKNOWN
        elif issued == 0:
            # An idle port holds its operand register. A reset still clears valid and tag.
            self.opd_valid[port] = 0
            if normal is False:
                self.opd_tag[port] = 0
        elif normal is False or issue.normal is not True or announce.normal is not True:
            # A read that meets a reset cycle is dropped
            self.opd_valid[port] = 0
            self.opd_tag[port] = 0
            self.opd_data[port] = UNKNOWN
        else:
            valid, data, tag = self._operand(issue.inputs.rd_preg[port], announce.inputs, inputs)
            self.opd_valid[port] = valid
            self.opd_data[port] = data
            self.opd_tag[port] = tag

    def _operand(self, preg, announce, bus):
        owner = _owner(announce, preg)
        if owner is None:
            if preg >= NUM_PREGS:
                return 1, 0, 0
            return 1, self.file_data[preg], self.file_tag[preg]

        data, tag = _result(announce, bus, owner)
        if bus.res_valid[owner] == 0:
            return 0, data, 0
        return 1, data, tag

    def _write(self, bus):
        announce = self.history[1]
        if announce.normal is not True:
            return

        owned = set()
        for number in range(BUSES):
            if announce.inputs.dst_valid[number] == 0:
                continue
            preg = announce.inputs.dst_preg[number]
            if preg in owned:
                continue
            owned.add(preg)
            if number in WRITE_BUSES and bus.res_valid[number] == 1 and preg < NUM_PREGS:
                self.file_data[preg], self.file_tag[preg] = _result(announce.inputs, bus, number)

    def _count_idle(self, inputs):
        quiet = not any(inputs.rd_valid) and not any(inputs.dst_valid) and not any(inputs.res_valid)
        self.block_idle = (self.block_idle + quiet) & COUNTER_MASK
        for port in range(PORTS):
            self.read_idle[port] = (self.read_idle[port] + (inputs.rd_valid[port] == 0)) & COUNTER_MASK
        for write, number in enumerate(WRITE_BUSES):
            self.write_idle[write] = (self.write_idle[write] + (inputs.dst_valid[number] == 0)) & COUNTER_MASK


def _owner(announce, preg):
    for number in range(BUSES):
        if announce.dst_valid[number] == 1 and announce.dst_preg[number] == preg:
            return number
    return None


def _result(announce, bus, number):
    if announce.dst_int[number] == 1:
        return bus.res_data[number] & ADDRESS_MASK, 0
    return bus.res_data[number], bus.res_tag[number]
