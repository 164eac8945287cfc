new_close
new_legal
