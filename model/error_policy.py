# ----------------------------------------------------------------------------
# error_policy.py
# Line error class to action, with the UE rule
# ----------------------------------------------------------------------------

from collections import namedtuple

from model.reed_solomon import NONE, CE, DE

READ  = "read"
RETRY = "retry"
RMW   = "rmw"
SCRUB = "scrub"

OKAY   = 0
SLVERR = 2

UE = 3

Action = namedtuple("Action", "event retry write retire interrupt response")


def line_action(source, line_class):
    """Action for one decoded line.

    event is the logged class (NONE, CE, DE or UE). write means the RMW write
    or the scrub write-back goes ahead. response is the B response of an RMW
    and None where no single response applies.
    """
    if line_class not in (NONE, CE, DE):
        raise ValueError("unknown line class")

    if source == READ:
        if line_class == DE:
            return Action(DE, True, False, False, False, None)
        return Action(line_class, False, False, False, False, None)

    if source == RETRY:
        if line_class == DE:
            return Action(UE, False, False, True, True, None)
        return Action(line_class, False, False, False, False, None)

    if source == RMW:
        if line_class == DE:
            return Action(UE, False, False, True, True, SLVERR)
        return Action(line_class, False, True, False, False, OKAY)

    if source == SCRUB:
        if line_class == DE:
            return Action(UE, False, False, True, True, None)
        return Action(line_class, False, line_class == CE, False, False, None)

    raise ValueError("unknown source " + repr(source))


def read_beat_responses(first_classes, retry_classes=None):
    """R response of each beat of an AXI read.

    Beats before the first DE beat of the first read leave from that read. From
    the first DE beat on, the beats come from the retry, and a beat that is DE
    again gets SLVERR.
    """
    if DE not in first_classes:
        return [OKAY] * len(first_classes)
    if retry_classes is None:
        raise ValueError("a DE line needs its retry")
    first_de = first_classes.index(DE)
    responses = [OKAY] * first_de
    for beat in range(first_de, len(first_classes)):
        responses.append(SLVERR if retry_classes[beat] == DE else OKAY)
    return responses
