"""Greedy sharing of XOR terms of up to four operands in a GF(2) matrix, counted in LUT4."""

import heapq

LUT_INPUTS = 4


def xor_luts(operands):
    """LUT4 of an XOR tree over this many operands."""
    return 0 if operands <= 1 else -(-(operands - 1) // (LUT_INPUTS - 1))


class XorNetwork:
    """Rows are int bit masks over signals. Signals 0 .. inputs-1 are the inputs, later ones are shared terms,
    each the XOR of two to four earlier signals and one LUT4."""

    def __init__(self, rows, inputs):
        self.inputs = inputs
        self.rows = list(rows)
        self.terms = []
        self.depth = [0] * inputs

    def xor2_before(self):
        return sum(max(row.bit_count() - 1, 0) for row in self.rows)

    def row_operands(self, row):
        operands = []
        while row:
            low = row & -row
            operands.append(low.bit_length() - 1)
            row ^= low
        return operands

    def lut4_estimate(self, group_size=None):
        """LUT4 of the terms and rows. With a group size, a row is summed in registered groups of that many
        operands, and the group sums are added after the register."""
        total = len(self.terms)
        for row in self.rows:
            count = row.bit_count()
            if group_size:
                groups = -(-count // group_size)
                total += sum(1 for g in range(groups) if min(group_size, count - g * group_size) > 1)
                total += xor_luts(groups)
            else:
                total += xor_luts(count)
        return total

    def share(self, max_depth, candidates=64):
        """Make a term of the two to four signals that saves the most operands in the rows, again and again.

        A term costs one LUT4, and an XOR tree takes three more operands for every further LUT4, so a term of k
        signals found in n rows is made only when it removes more than three operands, (k - 1) n > 3. Each round
        grows the most frequent pairs and stops the sharing when none of them leads to such a term. Terms are at
        most max_depth LUT4 levels deep.
        """
        columns = {}
        row_sets = [set(self.row_operands(row)) for row in self.rows]
        for index, row_set in enumerate(row_sets):
            for s in row_set:
                columns[s] = columns.get(s, 0) | (1 << index)

        heap = []
        signals = sorted(columns)
        for position, a in enumerate(signals):
            column_a = columns[a]
            for b in signals[position + 1:]:
                count = (column_a & columns[b]).bit_count()
                if count >= 2:
                    heap.append((-count, a, b))
        heapq.heapify(heap)

        while heap:
            # Take the most frequent pairs that are still current
            pairs = []
            while heap and len(pairs) < candidates:
                negative_count, a, b = heapq.heappop(heap)
                count = (columns[a] & columns[b]).bit_count()
                if count != -negative_count:
                    if count >= 2:
                        heapq.heappush(heap, (-count, a, b))
                    continue
                if max(self.depth[a], self.depth[b]) + 1 > max_depth:
                    continue
                pairs.append((count, a, b))
            if not pairs:
                break

            # Grow each pair to three and four signals, keep the largest saving
            best = None
            for count, a, b in pairs:
                members = [a, b]
                shared_rows = columns[a] & columns[b]
                options = [((len(members) - 1) * count, list(members), shared_rows)]
                while len(members) < LUT_INPUTS:
                    tally = {}
                    remaining = shared_rows
                    index = 0
                    while remaining:
                        if remaining & 1:
                            for s in row_sets[index]:
                                if s not in members and self.depth[s] < max_depth:
                                    tally[s] = tally.get(s, 0) + 1
                        remaining >>= 1
                        index += 1
                    if not tally:
                        break
                    extra = max(sorted(tally), key=lambda s: tally[s])
                    if tally[extra] < 2:
                        break
                    members.append(extra)
                    shared_rows &= columns[extra]
                    options.append(((len(members) - 1) * tally[extra], list(members), shared_rows))
                for saving, option_members, option_rows in options:
                    if best is None or saving > best[0]:
                        best = (saving, option_members, option_rows)
            for count, a, b in pairs:
                heapq.heappush(heap, (-count, a, b))
            saving, members, shared_rows = best
            if saving <= LUT_INPUTS - 1:
                break

            # Replace the members by the new term in every row that holds them all
            term = self.inputs + len(self.terms)
            self.terms.append(tuple(sorted(members)))
            self.depth.append(max(self.depth[s] for s in members) + 1)
            mask = 0
            for s in members:
                columns[s] &= ~shared_rows
                mask |= 1 << s
            index = 0
            remaining = shared_rows
            while remaining:
                if remaining & 1:
                    self.rows[index] = (self.rows[index] & ~mask) | (1 << term)
                    row_sets[index] -= set(members)
                    row_sets[index].add(term)
                remaining >>= 1
                index += 1
            if self.depth[term] < max_depth:
                for c, column_c in columns.items():
                    count = (shared_rows & column_c).bit_count()
                    if count >= 2:
                        heapq.heappush(heap, (-count, min(c, term), max(c, term)))
            columns[term] = shared_rows
        return self
