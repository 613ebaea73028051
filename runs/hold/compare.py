# Compare two hold path tables endpoint by endpoint

import statistics
import sys


def load(name):
    table = {}
    with open(name) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{name}: unparsed line: {line.rstrip()}")
            endpoint, start, slack, launch, arrival = fields
            table[endpoint] = (start, float(slack), float(launch), float(arrival))
    if not table:
        sys.exit(f"{name}: no path")
    return table


estimated = load(sys.argv[1])
extracted = load(sys.argv[2])
common = [endpoint for endpoint in extracted if endpoint in estimated]
print(f"{len(estimated)} and {len(extracted)} endpoints, {len(common)} in both")

# Split each slack change into launch clock, data path and capture side
rows = []
for endpoint in common:
    start, slack_a, launch_a, arrival_a = estimated[endpoint]
    start, slack_b, launch_b, arrival_b = extracted[endpoint]
    required_a = arrival_a - slack_a
    required_b = arrival_b - slack_b
    rows.append((slack_b, slack_a, slack_b - slack_a, launch_b - launch_a,
                 (arrival_b - launch_b) - (arrival_a - launch_a), required_b - required_a, endpoint))
rows.sort()

print(f"{'extracted':>9} {'estimated':>9} {'change':>7} {'launch':>7} {'data':>7} {'capture':>7}  endpoint")
for row in rows[:12]:
    print("{:9.2f} {:9.2f} {:7.2f} {:7.2f} {:7.2f} {:7.2f}  {}".format(*row))
print()
for count in (200, 1000, len(rows)):
    part = rows[:count]
    print("worst {:5d}: mean change {:6.2f}, launch {:6.2f}, data {:6.2f}, capture {:6.2f} ps".format(
        len(part), *(statistics.mean(row[i] for row in part) for i in (2, 3, 4, 5))))
