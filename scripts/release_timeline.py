#!/usr/bin/env python3
"""usage: release_timeline.py USAGE_TABLE STEP [STEP ...]"""

# The release run's timeline from measured wall times and peak memory. A step is
# a set of jobs joined by '+', each NAME@THREADS, that run side by side; steps run
# in order. A step fails where its jobs' peaks added exceed the memory bar or their
# threads the cores, and the timeline fails where it ends later than the bar.
import csv
import sys

MEMORY_GIB = 48.0
MEMORY_MARGIN_GIB = 6.0
CORES = 15
# the run starts within a quarter hour of the session and must end an hour before its eighth hour
START_MINUTES = 15
END_BAR_MINUTES = 7 * 60


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    measured = {}
    with open(sys.argv[1], newline='') as file:
        for row in csv.DictReader(file):
            key = (row['job'], int(row['threads']))
            measured[key] = (float(row['minutes']), float(row['peak_gib']), row['run'])

    failures = []
    clock = START_MINUTES
    print(f'{"step":<5} {"start":>6} {"end":>6} {"peak GiB":>9} {"threads":>8}  jobs')
    for index, step in enumerate(sys.argv[2:], 1):
        jobs = []
        for job in step.split('+'):
            name, _, threads = job.partition('@')
            if not threads.isdigit():
                failures.append(f'step {index}: job {job} names no thread count')
                continue
            figures = measured.get((name, int(threads)))
            if figures is None:
                failures.append(f'step {index}: {name} at {threads} threads has no measured run')
                continue
            jobs.append((name, int(threads), *figures))
        if not jobs:
            continue
        minutes = max(job[2] for job in jobs)
        peak = sum(job[3] for job in jobs)
        threads = sum(job[1] for job in jobs)
        start, clock = clock, clock + minutes
        names = ', '.join(f'{job[0]} ({job[2]:.0f} min, {job[3]:.1f} GiB, {job[4]})' for job in jobs)
        print(f'{index:<5} {hours(start):>6} {hours(clock):>6} {peak:>9.1f} {threads:>8}  {names}')
        if peak > MEMORY_GIB - MEMORY_MARGIN_GIB:
            failures.append(f'step {index}: peaks add to {peak:.1f} GiB, above {MEMORY_GIB - MEMORY_MARGIN_GIB:.0f}')
        if threads > CORES:
            failures.append(f'step {index}: {threads} threads on {CORES} cores')
    print(f'end {hours(clock)} after the session starts, bar {hours(END_BAR_MINUTES)}')
    if clock > END_BAR_MINUTES:
        failures.append(f'the run ends at {hours(clock)}, later than {hours(END_BAR_MINUTES)}')
    for failure in failures:
        print(f'release_timeline: FAIL {failure}')
    if failures:
        sys.exit(1)
    print('release_timeline: PASS')


def hours(minutes):
    return f'{int(minutes // 60)}:{int(minutes % 60):02d}'


if __name__ == '__main__':
    main()
