# ----------------------------------------------------------------------------
# ordering.py
# Same-line ordering rules of the command queue
# ----------------------------------------------------------------------------

from model.reed_solomon import NONE, CE, DE

READ          = "read"
FULL_WRITE    = "full_write"
PARTIAL_WRITE = "partial_write"
SCRUB         = "scrub"

KINDS  = (READ, FULL_WRITE, PARTIAL_WRITE, SCRUB)
WRITES = (FULL_WRITE, PARTIAL_WRITE)

DONE_RULE = {
    FULL_WRITE:    "its WRITE has issued",
    PARTIAL_WRITE: "its WRITE has issued, or it was cancelled by a DE",
    SCRUB:         "its write-back WRITE has issued, or its decode needed none",
    READ:          "its line decoded with no DE, its retry decoded, or a reset ended it",
}


def must_follow(younger, older):
    """True when the younger request must wait for the older one on the same line."""
    if older in WRITES or older == SCRUB:
        return True
    return older == READ and younger in WRITES


def followed(requests):
    """For (kind, line) requests in acceptance order, the older indices each follows."""
    result = []
    for index, (kind, line) in enumerate(requests):
        if kind not in KINDS:
            raise ValueError("unknown kind " + repr(kind))
        result.append([
            older for older in range(index)
            if requests[older][1] == line and must_follow(kind, requests[older][0])])
    return result


# ----------------------------------------------------------------------------
# Entry phases
# ----------------------------------------------------------------------------

WAITING    = "waiting"
READING    = "reading"
RETRYING   = "retrying"
RETRY_DUE  = "retry_due"
WRITE_DUE  = "write_due"
DONE       = "done"


class OrderingError(Exception):
    pass


class Entry:
    def __init__(self, kind, line, follows):
        self.kind    = kind
        self.line    = line
        self.follows = list(follows)
        self.phase   = WAITING
        self.outcome = None


class OrderingModel:
    """Queue entries of one run, driven by issue, decode and reset events.

    An event that the entry's phase does not expect raises OrderingError, and
    so does an issue while a followed entry is not done for ordering.
    """

    def __init__(self):
        self.entries = []

    def accept(self, kind, line):
        requests = [(entry.kind, entry.line) for entry in self.entries] + [(kind, line)]
        self.entries.append(Entry(kind, line, followed(requests)[-1]))
        return len(self.entries) - 1

    def is_done(self, index):
        return self.entries[index].phase == DONE

    def blocking(self, index):
        return [older for older in self.entries[index].follows if not self.is_done(older)]

    def may_issue(self, index):
        entry = self.entries[index]
        if entry.phase not in (WAITING, RETRY_DUE, WRITE_DUE):
            return False
        return not self.blocking(index)

    def _expect(self, index, phases, event):
        entry = self.entries[index]
        if entry.phase not in phases:
            raise OrderingError("entry %d (%s) in phase %s cannot take %s"
                                % (index, entry.kind, entry.phase, event))
        return entry

    # ------------------------------------------------------------------------
    # Operations
    # ------------------------------------------------------------------------

    def issue_read(self, index):
        entry = self.entries[index]
        if entry.kind == FULL_WRITE:
            raise OrderingError("a full-line write has no READ")
        self._expect(index, (WAITING, RETRY_DUE), "issue_read")
        if self.blocking(index):
            raise OrderingError("entry %d issued before %s" % (index, self.blocking(index)))
        entry.phase = RETRYING if entry.phase == RETRY_DUE else READING

    def issue_write(self, index):
        entry = self.entries[index]
        if entry.kind == READ:
            raise OrderingError("a read has no WRITE")
        if entry.kind == FULL_WRITE:
            self._expect(index, (WAITING,), "issue_write")
        else:
            self._expect(index, (WRITE_DUE,), "issue_write")
        if self.blocking(index):
            raise OrderingError("entry %d issued before %s" % (index, self.blocking(index)))
        entry.phase = DONE
        entry.outcome = "written"

    def decoded(self, index, line_class):
        entry = self._expect(index, (READING, RETRYING), "decoded")
        if line_class not in (NONE, CE, DE):
            raise ValueError("unknown line class")

        if entry.kind == READ:
            if entry.phase == RETRYING:
                entry.phase = DONE
                entry.outcome = "UE" if line_class == DE else "retried"
            elif line_class == DE:
                entry.phase = RETRY_DUE
            else:
                entry.phase = DONE
                entry.outcome = "read"
            return

        if line_class == DE:
            entry.phase = DONE
            entry.outcome = "cancelled"
        elif entry.kind == SCRUB and line_class == NONE:
            entry.phase = DONE
            entry.outcome = "clean"
        else:
            entry.phase = WRITE_DUE

    def reset_memory(self):
        """rst_mem_n: reads end with SLVERR, lost merge and scrub reads go again.

        Writes that have issued stay done, since they are replayed in order.
        """
        for entry in self.entries:
            if entry.phase == DONE:
                continue
            if entry.kind == READ:
                entry.phase = DONE
                entry.outcome = "reset"
            elif entry.phase == READING:
                entry.phase = WAITING


def summary(requests):
    """Rows of (index, kind, line, followed indices, done rule) for a request list."""
    rows = []
    for index, ((kind, line), follows) in enumerate(zip(requests, followed(requests))):
        rows.append((index, kind, line, follows, DONE_RULE[kind]))
    return rows
