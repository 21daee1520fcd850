# ----------------------------------------------------------------------
# mcs_model.py
# Reference model of one Leticia-MCS pseudo-channel
# ----------------------------------------------------------------------

import re
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PACKAGE = ROOT / "rtl" / "mcs_pkg.sv"

# ----------------------------------------------------------------------
# Sizes and defaults from the package
# ----------------------------------------------------------------------

PARAM_NAMES = [
    "t_rcd", "t_rp", "t_ras", "t_rrd_s", "t_rrd_l", "t_faw", "t_ccd_s", "t_ccd_l",
    "t_wtr_s", "t_wtr_l", "t_rtw", "t_wrpre", "t_rtp", "t_rfcpb", "t_rrefd", "t_refi",
    "ref_wake", "ref_urgent", "wake_hold",
]


def read_package(path=PACKAGE):
    """Integer localparams of the package, by name."""
    values = {}
    sized = re.compile(r"localparam\s+(?:int|logic\s*\[[^\]]*\]|logic)\s+(\w+)\s*=\s*\d+'([dh])([0-9A-Fa-f_]+)")
    plain = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;")
    for line in path.read_text().splitlines():
        match = sized.search(line)
        if match:
            base = 16 if match.group(2) == "h" else 10
            values[match.group(1)] = int(match.group(3).replace("_", ""), base)
            continue
        match = plain.search(line)
        if match:
            values[match.group(1)] = int(match.group(2))
    return values


PKG = read_package()
NUM_BANKS = PKG["NUM_BANKS"]
NUM_BANK_GROUPS = PKG["NUM_BANK_GROUPS"]
WINDOW_DEPTH = PKG["WINDOW_DEPTH"]
RETRY_SLOTS = PKG["RETRY_SLOTS"]
REPLAY_DEPTH = PKG["REPLAY_DEPTH"]


def default_params():
    return {name: PKG["DEF_" + name.upper()] for name in PARAM_NAMES}


def group_of(bank):
    return bank // NUM_BANK_GROUPS


# ----------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------

ACT, PRE, REF, RD, WR = "ACT", "PRE", "REFpb", "RD", "WR"
NEVER = -10 ** 9


@dataclass
class Command:
    cycle: int
    kind: str
    bank: int
    row: int = 0
    col: int = 0
    request: int = -1


# ----------------------------------------------------------------------
# Bank state machine
# ----------------------------------------------------------------------

class Bank:
    """One bank as in "MemorySim: RTL DRAM Simulator", Section 4: IDLE,
    ACTIVATING, ACTIVE, READING, WRITING, PRECHARGING and REFRESHING, each
    held for its timing parameter. Pages stay open after a column command."""

    def __init__(self):
        self.state = "IDLE"
        self.busy_until = NEVER
        self.row = None
        self.last = {ACT: NEVER, PRE: NEVER, REF: NEVER, RD: NEVER, WR: NEVER}

    def settle(self, cycle):
        if cycle >= self.busy_until:
            if self.state in ("ACTIVATING", "READING", "WRITING"):
                self.state = "ACTIVE"
            elif self.state in ("PRECHARGING", "REFRESHING"):
                self.state = "IDLE"

    @property
    def is_open(self):
        return self.row is not None

    def enter(self, command, params):
        kind = command.kind
        self.last[kind] = command.cycle
        if kind == ACT:
            self.state, self.row = "ACTIVATING", command.row
            self.busy_until = command.cycle + max(1, params["t_rcd"])
        elif kind in (RD, WR):
            self.state = "READING" if kind == RD else "WRITING"
            self.busy_until = command.cycle + 1
        elif kind == PRE:
            self.state, self.row = "PRECHARGING", None
            self.busy_until = command.cycle + max(1, params["t_rp"])
        else:
            self.state = "REFRESHING"
            self.busy_until = command.cycle + max(1, params["t_rfcpb"])

    def busy_rule(self, kind):
        """The timing parameter whose state still holds the bank, if any."""
        if self.state == "ACTIVATING" and kind in (RD, WR):
            return "t_rcd"
        if self.state == "PRECHARGING" and kind in (ACT, REF):
            return "t_rp"
        if self.state == "REFRESHING":
            return "t_rfcpb"
        return None


# ----------------------------------------------------------------------
# Timing rules at the pins
# ----------------------------------------------------------------------

class ProtocolChecker:
    """Every rule of the command pins for one pseudo-channel. check()
    lists the rules that a command would break, and issue() records it."""

    def __init__(self, params=None):
        self.params = dict(params or default_params())
        self.banks = [Bank() for _ in range(NUM_BANKS)]
        self.acts = []
        self.last_col_group = [NEVER] * NUM_BANK_GROUPS
        self.last_wr_group = [NEVER] * NUM_BANK_GROUPS
        self.last_rd = NEVER
        self.violations = []

    def _at_least(self, found, cycle, since, name):
        limit = max(1, self.params[name])
        if since != NEVER and cycle - since < limit:
            found.append(f"{name}: {cycle - since} < {limit}")

    def check(self, command):
        cycle, kind, bank = command.cycle, command.kind, command.bank
        state = self.banks[bank]
        state.settle(cycle)
        found = []
        rule = state.busy_rule(kind)
        if rule:
            found.append(f"{rule}: bank still {state.state.lower()}")
        if kind in (RD, WR):
            if state.row != command.row:
                found.append("column command to a bank without its row open")
            for group in range(NUM_BANK_GROUPS):
                same = group == group_of(bank)
                self._at_least(found, cycle, self.last_col_group[group], "t_ccd_l" if same else "t_ccd_s")
                if kind == RD:
                    self._at_least(found, cycle, self.last_wr_group[group], "t_wtr_l" if same else "t_wtr_s")
            if kind == WR:
                self._at_least(found, cycle, self.last_rd, "t_rtw")
        elif kind == ACT:
            if state.is_open:
                found.append("ACT to an open bank")
            for other, other_state in enumerate(self.banks):
                if other == bank:
                    continue
                same = group_of(other) == group_of(bank)
                self._at_least(found, cycle, other_state.last[ACT], "t_rrd_l" if same else "t_rrd_s")
                self._at_least(found, cycle, other_state.last[REF], "t_rrefd")
            if len(self.acts) >= 4:
                self._at_least(found, cycle, self.acts[-4], "t_faw")
        elif kind == PRE:
            if state.is_open:
                self._at_least(found, cycle, state.last[ACT], "t_ras")
                self._at_least(found, cycle, state.last[WR], "t_wrpre")
                self._at_least(found, cycle, state.last[RD], "t_rtp")
        else:
            if state.is_open:
                found.append("REFpb to an open bank")
            for other, other_state in enumerate(self.banks):
                if other != bank:
                    self._at_least(found, cycle, other_state.last[REF], "t_rrefd")
        return found

    def allows(self, command):
        return not self.check(command)

    def issue(self, command):
        found = self.check(command)
        self.violations.extend(f"cycle {command.cycle} {command.kind} bank {command.bank}: {text}"
                               for text in found)
        self.banks[command.bank].enter(command, self.params)
        if command.kind == ACT:
            self.acts.append(command.cycle)
        elif command.kind in (RD, WR):
            self.last_col_group[group_of(command.bank)] = command.cycle
            if command.kind == WR:
                self.last_wr_group[group_of(command.bank)] = command.cycle
            else:
                self.last_rd = command.cycle
        return found


def check_same_cycle(commands):
    """A row and a column command of one cycle never share a bank."""
    found = []
    by_cycle = {}
    for command in commands:
        by_cycle.setdefault(command.cycle, []).append(command)
    for cycle, group in by_cycle.items():
        rows = [c.bank for c in group if c.kind in (ACT, PRE, REF)]
        cols = [c.bank for c in group if c.kind in (RD, WR)]
        if len(rows) > 1 or len(cols) > 1:
            found.append(f"cycle {cycle}: more than one row or column command")
        if set(rows) & set(cols):
            found.append(f"cycle {cycle}: row and column command to one bank")
    return found


# ----------------------------------------------------------------------
# Pseudo-channel scheduler
# ----------------------------------------------------------------------

@dataclass
class Request:
    ident: int
    op: str
    bank: int
    row: int
    col: int
    arrival: int = 0
    errors: int = 0
    issues: list = field(default_factory=list)

    @property
    def address(self):
        return (self.bank, self.row, self.col)


@dataclass
class Entry:
    request: Request
    age: int
    replay: bool = False


class Scheduler:
    """Window, oldest-ready pick, refresh and replay of one pseudo-channel."""

    def __init__(self, params=None, window=WINDOW_DEPTH, row_parity=0, entry_latency=8,
                 completion_latency=24, stagger=True):
        self.params = dict(params or default_params())
        self.checker = ProtocolChecker(self.params)
        self.window_depth = window
        self.row_parity = row_parity
        self.entry_latency = entry_latency
        self.completion_latency = completion_latency
        self.window = []
        self.arrivals = []
        self.replays = []
        self.completions = []
        self.commands = []
        self.next_age = 0
        self.debt = [0] * NUM_BANKS
        interval = self.params["t_refi"]
        self.next_due = [(bank + 1) * interval // NUM_BANKS if stagger else interval
                         for bank in range(NUM_BANKS)]
        self.waking = False
        self.hold_until_replayed = 0

    # Requests in
    def accept(self, request):
        self.arrivals.append(request)

    # Refresh debt
    def _refresh_tick(self, cycle):
        for bank in range(NUM_BANKS):
            if cycle >= self.next_due[bank]:
                self.debt[bank] = min(self.debt[bank] + 1, PKG["REFRESH_DEBT_MAX"])
                self.next_due[bank] += self.params["t_refi"]
        if max(self.debt) >= self._level("ref_wake"):
            self.waking = True
        if self.waking and max(self.debt) == 0:
            self.waking = False

    def _level(self, name):
        # Levels above the debt limit are taken as the limit
        return min(self.params[name], PKG["REFRESH_DEBT_MAX"])

    def _urgent(self, bank):
        return self.debt[bank] >= self._level("ref_urgent")

    def _oldest_to_bank(self, bank):
        for entry in self.window:
            if entry.request.bank == bank:
                return entry
        return None

    def _column_ready(self, entry, cycle, row_bank):
        request = entry.request
        bank = self.checker.banks[request.bank]
        if self.hold_until_replayed and not entry.replay:
            return False
        if request.bank == row_bank or bank.row != request.row or self._urgent(request.bank):
            return False
        oldest = self._oldest_to_bank(request.bank)
        if oldest.request.row != bank.row:
            return False
        for older in self.window:
            if older is entry:
                break
            if older.request.address == request.address:
                return False
        return self.checker.allows(Command(cycle, request.op, request.bank, request.row, request.col))

    def _row_pick(self, cycle):
        checker = self.checker
        wanted = []
        for bank in range(NUM_BANKS):
            if self._urgent(bank) or (self.waking and self.debt[bank] > 0):
                wanted.append((0 if self._urgent(bank) else 2, bank, REF))
        for entry in self.window:
            bank = entry.request.bank
            if self._oldest_to_bank(bank) is not entry or self._urgent(bank):
                continue
            state = checker.banks[bank]
            if not state.is_open:
                wanted.append((1, bank, ACT, entry.request.row))
            elif state.row != entry.request.row:
                wanted.append((1, bank, PRE))
        for choice in sorted(wanted, key=lambda item: item[0]):
            bank = choice[1]
            state = checker.banks[bank]
            if choice[2] == REF:
                command = Command(cycle, PRE if state.is_open else REF, bank)
            elif choice[2] == ACT:
                command = Command(cycle, ACT, bank, choice[3])
            else:
                command = Command(cycle, PRE, bank)
            if checker.allows(command):
                return command
        return None

    def _fill_window(self, cycle):
        while self.replays and len(self.window) < self.window_depth:
            request = self.replays.pop(0)
            self.next_age += 1
            position = sum(1 for entry in self.window if entry.replay)
            self.window.insert(position, Entry(request, -self.next_age, replay=True))
            self.hold_until_replayed = max(0, self.hold_until_replayed - 1)
        while (self.arrivals and self.arrivals[0].arrival + self.entry_latency <= cycle
               and self.window_depth - len(self.window) >= 2):
            request = self.arrivals.pop(0)
            self.next_age += 1
            self.window.append(Entry(request, self.next_age))

    def _complete(self, cycle):
        due = [item for item in self.completions if item[0] <= cycle]
        self.completions = [item for item in self.completions if item[0] > cycle]
        for _, request in due:
            if len(request.issues) <= request.errors:
                self.replays.append(request)
                self.hold_until_replayed += 1

    def step(self, cycle):
        self._refresh_tick(cycle)
        self._complete(cycle)
        self._fill_window(cycle)

        row = None
        if cycle % 2 == self.row_parity:
            row = self._row_pick(cycle)
        row_bank = row.bank if row else -1

        column = None
        for entry in self.window:
            if self._column_ready(entry, cycle, row_bank):
                request = entry.request
                column = Command(cycle, request.op, request.bank, request.row, request.col, request.ident)
                self.window.remove(entry)
                request.issues.append(cycle)
                self.completions.append((cycle + self.completion_latency, request))
                break

        for command in (column, row):
            if command:
                self.checker.issue(command)
                self.commands.append(command)
                if command.kind == REF:
                    self.debt[command.bank] = max(0, self.debt[command.bank] - 1)
        return column, row

    def run(self, requests, cycles):
        for request in requests:
            self.accept(request)
        for cycle in range(cycles):
            self.step(cycle)
        return self.commands

    def idle(self):
        return not (self.window or self.arrivals or self.replays or self.completions)


# ----------------------------------------------------------------------
# Order properties of a finished run
# ----------------------------------------------------------------------

def order_violations(requests, commands):
    """Same-address requests issue in arrival order, counting first issues."""
    first = {}
    for command in commands:
        if command.kind in (RD, WR) and command.request not in first:
            first[command.request] = command.cycle
    found = []
    by_address = {}
    for request in sorted(requests, key=lambda r: r.arrival):
        by_address.setdefault(request.address, []).append(request)
    for address, group in by_address.items():
        cycles = [first.get(request.ident) for request in group]
        if None in cycles:
            found.append(f"address {address}: a request never issued")
        elif cycles != sorted(cycles):
            found.append(f"address {address}: issue order {cycles}")
    return found


def column_rate(commands, start, end):
    count = sum(1 for c in commands if c.kind in (RD, WR) and start <= c.cycle < end)
    return count / (end - start)


def stream_requests(count, spacing=0.8):
    """Reads over the four bank groups to open rows, as the workload run sends."""
    requests = []
    for index in range(count):
        bank = (index % 4) * 4 + (index // 4) % 4
        requests.append(Request(index, RD, bank, 0x100 + 0x10 * bank, (index // 16) % 64,
                                arrival=int(index * spacing)))
    return requests
