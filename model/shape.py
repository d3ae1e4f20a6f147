import numpy as np

import estimator
import stimulus

ENTRIES = 256
PEAK = 16384


def shape_values():
    """Filtered correlation shape at whole-sample lags -128 to 128, peak scaled to PEAK."""
    lags = np.arange(-estimator.TABLE_CENTRE, ENTRIES - estimator.TABLE_CENTRE + 1)
    shape = stimulus.correlation_shape(lags)
    return [int(value) for value in np.floor(PEAK * shape / shape.max() + 0.5)]


def shape_table():
    """Entry i holds the value at lag i - 128 in [15:0] and the step to the next lag in [31:16]."""
    values = shape_values()
    table = []
    for index in range(ENTRIES):
        slope = values[index + 1] - values[index]
        table.append(((slope & 0xFFFF) << 16) | (values[index] & 0xFFFF))
    return table
