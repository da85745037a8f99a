"""Finds a line of a source file by a unique anchor line and an offset from it,
so that an edit elsewhere in the file does not move the target."""


def locate(lines, anchor, offset, text):
    """Index of the line `offset` lines after the one line that reads `anchor`,
    which must read `text`. Lines are compared without trailing white space."""
    found = [index for index, line in enumerate(lines) if line.rstrip() == anchor.rstrip()]
    if len(found) != 1:
        raise ValueError("anchor '%s' found %d times, expected once" % (anchor.strip(), len(found)))
    index = found[0] + offset
    if index < 0 or index >= len(lines):
        raise ValueError("line %d after the anchor '%s' lies outside the file" % (offset, anchor.strip()))
    if lines[index].rstrip() != text.rstrip():
        raise ValueError("line %d after the anchor '%s' reads '%s', not '%s'"
                         % (offset, anchor.strip(), lines[index].strip(), text.strip()))
    return index


def anchor_for(lines, index):
    """The nearest line that occurs once in the file, the target itself first and
    above before below, and its offset to the target."""
    counts = {}
    for line in lines:
        counts[line.rstrip()] = counts.get(line.rstrip(), 0) + 1
    for distance in range(len(lines)):
        for candidate in (index - distance, index + distance):
            if 0 <= candidate < len(lines) and lines[candidate].strip() and counts[lines[candidate].rstrip()] == 1:
                return lines[candidate].rstrip(), index - candidate
    raise ValueError("no line of the file occurs once")
