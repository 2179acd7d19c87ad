from dataclasses import dataclass, field

REGISTER_RESET = {
    "REFRESH_INTERVAL": 207,
    "REFRESH_DURATION": 136,
    "POSTPONE_LIMIT": 8,
}

REFRESH_LEAD = 4   # rrd_redirector parameter


@dataclass
class Config:
    masks: list = field(default_factory=lambda: [0] * 6)   # HASH_MASK_0 .. HASH_MASK_5
    interval: int = REGISTER_RESET["REFRESH_INTERVAL"]
    duration: int = REGISTER_RESET["REFRESH_DURATION"]
    limit: int = REGISTER_RESET["POSTPONE_LIMIT"]


@dataclass(frozen=True)
class Request:
    lane: int
    bank: int
    row: int
    column: int
    write: int
    wbuf: int
    ident: int


def parity(value):
    return bin(value).count("1") & 1


def decode(config, word):
    """Hashed placement of one 64-bit request word."""
    row = (word >> 16) & 0xFFFF
    bank = (word >> 10) & 0xF
    channel = (word >> 14) & 0x3
    for bit in range(4):
        bank ^= parity(row & config.masks[bit]) << bit
    for bit in range(2):
        channel ^= parity(row & config.masks[4 + bit]) << bit
    return Request(
        lane=channel,
        bank=bank,
        row=row,
        column=(word >> 5) & 0x1F,
        write=(word >> 46) & 1,
        wbuf=(word >> 47) & 0x1FF,
        ident=(word >> 56) & 0xFF,
    )


def encode(config, lane, bank, row, column, write, wbuf, ident, upper=0, offset=0):
    """Request word that the hash places on lane and bank with this row."""
    for bit in range(4):
        bank ^= parity(row & config.masks[bit]) << bit
    for bit in range(2):
        lane ^= parity(row & config.masks[4 + bit]) << bit
    return (offset & 0x1F) | (column << 5) | (bank << 10) | (lane << 14) | (row << 16) \
        | ((upper & 0x3FFF) << 32) | (write << 46) | (wbuf << 47) | (ident << 56)


def expected(config, words):
    """Commands per (lane, bank) and releases per ID, each in acceptance order.

    The tile keeps acceptance order within a bank of a lane and within an AXI ID
    and leaves every other order free, so only these sequences are predicted.
    Timing and tags are the design's choice and are not modelled.
    """
    commands = {}
    releases = {}
    for word in words:
        request = decode(config, word)
        commands.setdefault((request.lane, request.bank), []).append(request)
        releases.setdefault(request.ident, []).append(request)
    return commands, releases


def lead_violations(trace, lead=REFRESH_LEAD):
    """Commands of one lane that reach a bank in the lead cycles before its REFpb.

    trace holds (cycle, refresh, bank) for every cycle with cmd_valid high, and each
    violation is (command cycle, bank, REFpb cycle). The bank chosen for the next REFpb
    is closed from the cycle after its choice, and the REFpb reaches the lane lead + 3
    cycles after the choice at the earliest, so no command to the bank is on the lane in
    the lead cycles before its REFpb. The frozen redirector (commit d9408ff) breaks this.
    """
    last = {}
    violations = []
    for cycle, refresh, bank in sorted(trace):
        if refresh:
            if bank in last and cycle - last[bank] <= lead:
                violations.append((last[bank], bank, cycle))
        else:
            last[bank] = cycle
    return violations
