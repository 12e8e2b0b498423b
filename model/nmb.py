"""Normal-matrix builder: weighted sums of a pass and the builder's cycle timing."""

from model.fixed import rne, sat

NPAR = 8
NSUM = 44
SUMW = 48
ROWS = 24
BUFFER_ROWS = 5
FRONT_SLOTS = 11        # eight Jacobian entries, the residual, two chi-square halves
LANE_START_SLOT = 2     # front slot after which the lanes may issue a row
LANE_DEPTH = 3          # issue to sum written, plus the pass_done register


def sum_pairs():
    """(i, j) of every sum in order; j == NPAR stands for the residual."""
    pairs = [(i, j) for i in range(NPAR) for j in range(i, NPAR)]
    pairs += [(i, NPAR) for i in range(NPAR)]
    return pairs


def cycles_per_row(lanes):
    return -(-NSUM // lanes)


def weighted_row(row, weights):
    """u[0..7] from the Jacobian entries and u[8] from the residual."""
    stokes, res, jac = row
    w = weights[stokes]
    u = [sat(rne(w * j, 16), 24) for j in jac]
    u.append(sat(rne(w * res, 16), 24))
    return u


def accumulate(rows, weights, lanes=2, sums=None, chi=0):
    """Sums and chi-square over rows of (stokes, residual, jacobian[8]).

    The lane count does not change the result. Start values can be given
    to continue a set of sums without clearing them.
    """
    if not 1 <= lanes <= 3:
        raise ValueError("lanes must be 1 to 3")
    sums = [0] * NSUM if sums is None else list(sums)
    pairs = sum_pairs()
    for row in rows:
        _, res, jac = row
        u = weighted_row(row, weights)
        values = list(jac) + [res]
        for n, (i, j) in enumerate(pairs):
            sums[n] = sat(sums[n] + rne(u[i] * values[j], 5), SUMW)
        chi = sat(chi + rne(u[NPAR] * res, 5), SUMW)
    return sums, chi


def timing(row_valid_cycles, lanes=2, rows_per_pass=ROWS):
    """Cycle of first_row (the lanes start the first row), of pass_done, and the cycle each row is taken.

    Cycle 0 is the cycle of pass_start, with the builder idle and its buffer
    empty. Row k is offered from row_valid_cycles[k] (at least 1) and is held
    until taken; rows are offered in order. The last row carries row_last.
    """
    per_row = cycles_per_row(lanes)
    total = len(row_valid_cycles)
    if total < rows_per_pass:
        raise ValueError("fewer rows than a pass")

    count = 0
    pre_rows = 0
    ready = True
    front_busy = False
    front_slot = 0
    front_src = 0
    lanes_busy = False
    lane_cycle = 0
    done_pipe = [False] * (LANE_DEPTH - 1)
    pass_done = False
    last_flags = []              # row_last of the rows in the buffer

    taken = []
    next_row = 0
    first_row_cycle = None
    cycle = 0
    limit = 10 * (per_row + FRONT_SLOTS) * total + max(row_valid_cycles) + 100
    while cycle < limit:
        if pass_done:
            return first_row_cycle, cycle, taken

        push = (next_row < total and ready
                and row_valid_cycles[next_row] <= cycle)
        pop = lanes_busy and lane_cycle == per_row - 1
        last_issue = pop and last_flags[0]

        front_free = (not front_busy) or front_slot == FRONT_SLOTS - 1
        front_go = (front_free and count + push > pre_rows
                    and pre_rows - pop < 2)
        lanes_free = (not lanes_busy) or lane_cycle == per_row - 1
        front_early = (front_busy and front_src - pop == 0
                       and front_slot < LANE_START_SLOT)
        lanes_go = lanes_free and pre_rows - pop >= 1 and not front_early

        if lanes_go and first_row_cycle is None:
            first_row_cycle = cycle
        if push:
            taken.append(cycle)
            last_flags.append(next_row == rows_per_pass - 1)
            next_row += 1
        if pop:
            last_flags.pop(0)

        count += push - pop
        if front_go:
            front_src = pre_rows - pop
        elif front_busy:
            front_src -= pop
        pre_rows += front_go - pop
        front_busy = front_go or (front_busy
                                  and front_slot != FRONT_SLOTS - 1)
        front_slot = 0 if front_go else front_slot + 1
        lanes_busy = lanes_go or (lanes_busy and lane_cycle != per_row - 1)
        lane_cycle = 0 if lanes_go else lane_cycle + 1
        pass_done = done_pipe[-1]
        done_pipe = [last_issue] + done_pipe[:-1]
        ready = count < BUFFER_ROWS
        cycle += 1
    raise RuntimeError("pass did not finish")
