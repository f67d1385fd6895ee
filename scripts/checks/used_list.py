def read_used(path):
    """Instance names of the used-spare list, in order, without repeats."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ValueError("cannot read the used-spare list %s: %s" % (path, error.strerror))
    used = []
    for line in lines:
        words = line.split("#", 1)[0].split()
        if len(words) > 1:
            raise ValueError("%s: more than one name on a line: %s" % (path, line.strip()))
        if words and words[0] not in used:
            used.append(words[0])
    return used
