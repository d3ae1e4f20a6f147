def magnitude(amp_i, amp_q):
    return min(0xFFFF, abs(amp_i) + abs(amp_q))


class Tracker:
    def __init__(self, settings):
        self.enable = bool(settings["trk_enable"])
        self.threshold = settings["trk_thresh"] & 0xFFFF
        self.persist = max(1, settings["trk_persist"] & 0xF)
        self.count = {}
        self.flagged = {}
        self.history = {}

    def update(self, number, epoch, fit, invalid=False):
        """Take one record; returns word 3."""
        level = magnitude(fit.amp2_i, fit.amp2_q)
        distorted = not fit.unresolved and level > self.threshold
        count = self.count.get(number, 0)
        flagged = self.flagged.get(number, False)

        # An invalid epoch or a disabled tracker leaves count, flag and history alone
        if self.enable and not invalid:
            count = min(15, count + 1) if distorted else 0
            flagged = flagged or count >= self.persist
            entry = level | ((fit.delay2 & 0xFFFF) << 16) | ((fit.delay1 & 0xFFFF) << 32)
            entry |= (int(fit.unresolved) << 48) | (int(distorted) << 49)
            self.history[(number << 3) | (epoch & 7)] = entry
            self.count[number] = count
            self.flagged[number] = flagged
        return level | (count << 16) | (int(flagged) << 20)
