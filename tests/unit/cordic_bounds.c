/* Sweeps every CORDIC input (axial 0..65535, lateral -32768..32768) and
   prints the register width that Y needs after each iteration. */
#include <pthread.h>
#include <stdio.h>

#define STEPS 18
#define THREADS 4

struct range {
    int first_axial;
    int last_axial;
    long y_low[STEPS + 1];
    long y_high[STEPS + 1];
    long x_high;
};

static void *sweep(void *argument)
{
    struct range *range = argument;
    for (int n = 0; n <= STEPS; n++) {
        range->y_low[n] = 0;
        range->y_high[n] = 0;
    }
    range->x_high = 0;

    for (long axial = range->first_axial; axial < range->last_axial; axial++) {
        for (long lateral = -32768; lateral <= 32768; lateral++) {
            long x = axial * 4;
            long y = lateral * 4;
            for (int n = 0; n < STEPS; n++) {
                long x_shifted = x >> n;
                long y_shifted = y >> n;
                if (y >= 0) {
                    x += y_shifted;
                    y -= x_shifted;
                } else {
                    x -= y_shifted;
                    y += x_shifted;
                }
                if (y < range->y_low[n + 1])
                    range->y_low[n + 1] = y;
                if (y > range->y_high[n + 1])
                    range->y_high[n + 1] = y;
                if (x > range->x_high)
                    range->x_high = x;
            }
        }
    }
    return NULL;
}

static int signed_width(long low, long high)
{
    int width = 1;
    while (low < -(1L << (width - 1)) || high > (1L << (width - 1)) - 1)
        width++;
    return width;
}

int main(void)
{
    pthread_t thread[THREADS];
    static struct range range[THREADS];
    for (int t = 0; t < THREADS; t++) {
        range[t].first_axial = t * 65536 / THREADS;
        range[t].last_axial = (t + 1) * 65536 / THREADS;
        pthread_create(&thread[t], NULL, sweep, &range[t]);
    }
    for (int t = 0; t < THREADS; t++)
        pthread_join(thread[t], NULL);

    long x_high = 0;
    for (int t = 0; t < THREADS; t++)
        if (range[t].x_high > x_high)
            x_high = range[t].x_high;
    int x_width = 0;
    while ((1L << x_width) <= x_high)
        x_width++;
    printf("x width %d\n", x_width);

    for (int n = 1; n <= STEPS; n++) {
        long low = 0;
        long high = 0;
        for (int t = 0; t < THREADS; t++) {
            if (range[t].y_low[n] < low)
                low = range[t].y_low[n];
            if (range[t].y_high[n] > high)
                high = range[t].y_high[n];
        }
        printf("y %d width %d (%ld .. %ld)\n", n, signed_width(low, high), low, high);
    }
    return 0;
}
