from .softvalue import make

LANES = 8
VALUES_PER_WORD = 16
WORDS_PER_CODEWORD = 32
CODEWORDS_PER_SUPERFRAME = 8
SUPERFRAME_WORDS = 1 + CODEWORDS_PER_SUPERFRAME * WORDS_PER_CODEWORD
MARKER = 0xF4A3
MARKER_MAGNITUDE = 7
MARKER_WORD = [make((MARKER >> i) & 1, MARKER_MAGNITUDE) for i in range(VALUES_PER_WORD)]


def codeword_words(channel, lane):
    """Return the 32 lane words of one codeword, each a list of 16 values."""
    words = []
    for t in range(WORDS_PER_CODEWORD):
        row = 8 * (t // 4) + lane
        first = 16 * (t % 4)
        words.append(list(channel[row][first:first + VALUES_PER_WORD]))
    return words


def transmit_word_place(index):
    """Return (superframe, codeword or None for the marker, word) of a transmit word."""
    superframe, word = divmod(index, SUPERFRAME_WORDS)
    if word == 0:
        return superframe, None, 0
    codeword, word = divmod(word - 1, WORDS_PER_CODEWORD)
    return superframe, codeword, word


def codeword_first_word(superframe, codeword):
    return superframe * SUPERFRAME_WORDS + 1 + codeword * WORDS_PER_CODEWORD


def value_range(start, skew, offset, words):
    """Return the first and last stream value carried by a lane's bus words."""
    first = VALUES_PER_WORD * (start - skew) - offset
    return first, first + VALUES_PER_WORD * words - 1


def bus_words(transmit_word, start, skew, offset, words):
    """Cut a lane's value stream into bus words.

    transmit_word(index) gives the 16 values of transmit word index. Bus word
    w carries stream values 16 (w - skew + start) - offset onwards, so the
    marker of every superframe starts at value position offset.
    """
    result = []
    for w in range(words):
        base = w - skew + start
        if offset:
            previous = transmit_word(base - 1)
            current = transmit_word(base)
            result.append(previous[VALUES_PER_WORD - offset:] + current[:VALUES_PER_WORD - offset])
        else:
            result.append(list(transmit_word(base)))
    return result


def marker_offsets(previous, current):
    """Return the offsets at which the pair of bus words holds the marker signs."""
    values = list(previous) + list(current)
    found = []
    for offset in range(VALUES_PER_WORD):
        if all(((values[offset + i] >> 3) & 1) == ((MARKER >> i) & 1) for i in range(VALUES_PER_WORD)):
            found.append(offset)
    return found


HUNT, VERIFY, LOCKED = "hunt", "verify", "locked"
MISSES_TO_HUNT = 4


class Framer:
    """Lock state machine of one lane, stepped once per bus word."""

    def __init__(self):
        self.state = HUNT
        self.offset = None
        self.countdown = 0
        self.misses = 0
        self.realign_pending = False
        self.previous = [0] * VALUES_PER_WORD
        self.events = []

    def request_realign(self):
        if self.state in (VERIFY, LOCKED):
            self.realign_pending = True

    def step(self, index, word):
        """Take bus word index and return True where a marker of a locked lane ends."""
        matches = marker_offsets(self.previous, word)
        self.previous = list(word)

        if self.state == HUNT:
            self._hunt(index, matches)
            return False

        self.countdown -= 1
        if self.countdown:
            return False
        self.countdown = SUPERFRAME_WORDS

        # expected marker word
        if self.realign_pending:
            rejected = self.offset
            self.realign_pending = False
            self._enter(index, HUNT, None, "realign")
            self._hunt(index, [offset for offset in matches if offset > rejected])
            return False
        hit = self.offset in matches
        if self.state == VERIFY:
            if hit:
                self.misses = 0
                self._enter(index, LOCKED, self.offset, "locked")
                return True
            self._enter(index, HUNT, None, "hunt")
            return False
        self.misses = 0 if hit else self.misses + 1
        if self.misses == MISSES_TO_HUNT:
            self._enter(index, HUNT, None, "hunt")
            return False
        return True

    def _hunt(self, index, matches):
        if matches:
            self.countdown = SUPERFRAME_WORDS
            self._enter(index, VERIFY, matches[0], "verify")

    def _enter(self, index, state, offset, event):
        self.state = state
        self.offset = offset
        self.events.append((index, event, offset))
