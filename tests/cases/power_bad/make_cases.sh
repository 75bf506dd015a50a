#!/bin/sh
# Two damaged copies of a sign-off output's power results, each of which the power table must refuse:
#   truncated  the instance table cut off in the middle of a row
#   scaled     one row's four figures doubled, so every row still adds up but the classes do not
set -e
source_folder=$1
cases=$2

for name in truncated scaled; do
    mkdir -p "$cases/$name/power"
    cp "$source_folder/report.json" "$cases/$name/report.json"
done

table="$source_folder/power/instances.tsv"
head -c "$(($(wc -c < "$table") / 2))" "$table" > "$cases/truncated/power/instances.tsv"

awk -F '\t' -v OFS='\t' -v CONVFMT='%.17g' -v OFMT='%.17g' 'NR == 2 { for (i = 3; i <= 6; i++) $i = 2 * $i } { print }' "$table" \
    > "$cases/scaled/power/instances.tsv"
