/^library (/s/{$/{{/
