# Tool command lines of the checks that no layout stage reads

# Compute reset hazard run of a release's RTL
HAZARD = tools/hazard.sh

# Same-cycle meeting tests of a release's compute side
MEET = tools/meet.sh
