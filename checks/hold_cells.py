# The cells that the flow inserts to fix hold, by their names within their
# level. The hold-buffer share of layout-targets and the hold row of the power
# breakdown both count this one set.

import re
from pathlib import Path

# Stage that inserts the cells, and the full match of their instance names
HOLD_CELLS = [
    ("repair", r"hold\d+"),  # the layout tool's hold repair, at the tree and global route stages
    ("eco", r"eco_hold\d*"),  # delay cells of the ECO stage (flow/eco_apply.tcl)
    ("scan input", r"scan_hold_\d+_\d+_\d*"),  # top global placement, ahead of each partition scan input
]
_PATTERNS = [(stage, re.compile(pattern)) for stage, pattern in HOLD_CELLS]

# The recover stage (flow/recover.tcl) puts back a buffer that it removed as
# restored<N>, whatever the buffer was, and records which buffer each one
# stands for. A restored hold buffer is counted as a hold cell of its own stage.
RESTORED = re.compile(r"restored\d+")
RESTORED_STAGE = "recover"
STAGES = [stage for stage, _ in HOLD_CELLS] + [RESTORED_STAGE]


class HoldCells:
    def __init__(self, records=()):
        """records: the recover stage's restored.tsv files of the level. A
        level laid out without that stage has no record and no restored
        buffer, so a missing record fails only once a restored buffer needs it."""
        self.restored = {}
        self.missing = []
        for path in records:
            path = Path(path)
            if not path.is_file():
                self.missing.append(str(path))
                continue
            for number, line in enumerate(path.read_text().splitlines(), 1):
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.split("\t")
                if len(fields) != 2 or not RESTORED.fullmatch(fields[0]):
                    raise ValueError(f"line {number} of {path} does not parse: '{line}'")
                self.restored[fields[0]] = fields[1]

    def origin(self, name):
        """The name of the buffer that a restored buffer stands for, or the
        name itself"""
        return self.restored.get(name, name)

    def stage(self, name):
        """The stage that inserted the cell of this local name for hold, or
        None. A restored buffer that no record names cannot be told, and
        raises ValueError."""
        for stage, pattern in _PATTERNS:
            if pattern.fullmatch(name):
                return stage
        if RESTORED.fullmatch(name):
            if name not in self.restored:
                missing = f" ({', '.join(self.missing)} missing)" if self.missing else ""
                raise ValueError(f"no recover record names the restored buffer {name}{missing}")
            origin = self.restored[name]
            if any(pattern.fullmatch(origin) for _, pattern in _PATTERNS):
                return RESTORED_STAGE
        return None
