# Path groups against zero slack

# Check each line
# A group without paths carries a dash for its slack.
{
  if (NF < 6 || ($5 != "-" && $5 !~ /^-?[0-9]+\.[0-9]+$/)) {
    print "path groups: cannot read line " NR ": " $0
    unread = 1
    next
  }
  if ($5 != "-" && $5 < 0) {
    print "path groups: " $1 " " $2 " " $3 " " $4 " misses by " $5 " ns"
    missed++
  }
}

# Fail on a miss, an unread line or a report that lacks lines
END {
  if (NR != expected) {
    print "path groups: " NR " lines, where " expected " were expected"
    unread = 1
  }
  if (unread || missed) {
    exit 1
  }
  print "path groups: every group meets setup and hold at every corner and mode"
}
