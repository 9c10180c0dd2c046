# Tool command lines of the checks that no layout stage reads

# Compute reset hazard run of a release's RTL
HAZARD = tools/hazard.sh

# -log table build test of a release's RTL
NEGLOG = tools/neglog.sh

# Same-cycle meeting tests of a release's compute side
MEET = tools/meet.sh
