#!/bin/sh
# Fails if a laypnr log shows a constraint whose objects were not found or that does nothing.
status=0
for log in "$@"; do
    if grep -E '\[WARNING STA-[0-9]+\] .* not found\.|\[WARNING STA-0471\]' "$log"; then
        echo "$log: a constraint matched nothing"
        status=1
    fi
done
exit $status
