# prints the section of a settings file whose heading begins with the word want;
# "head" is what comes before the first heading
BEGIN { name = "head"; blank = 1 }
/^# / && blank { name = tolower($2); gsub(/[^a-z]/, "", name) }
{ blank = ($0 ~ /^[ \t]*$/) }
name == want { print }
