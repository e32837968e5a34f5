/* Toggle counts of a value change dump, one file per dump segment */

#include <errno.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

enum { LOW, HIGH, UNKNOWN };
enum { BEFORE, SETTING, COUNTING, STOPPING, STOPPED };

struct variable {
  char *code;
  int width;
  long first;
  long storage;
};

struct bit {
  unsigned char level;
  int64_t since;
  int64_t high;
  int64_t low;
  uint64_t toggles;
};

static struct variable *variables;
static long variable_count;
static int *table;
static long table_size;
static char **names;
static long name_count;
static struct bit *bits;
static long bit_count;

static void fail(const char *format, const char *detail) {
  fprintf(stderr, "toggle count: FAIL, ");
  fprintf(stderr, format, detail);
  fputc('\n', stderr);
  exit(1);
}

static void *grow(void *block, size_t size) {
  void *result = realloc(block, size);
  if (!result)
    fail("%s", "out of memory");
  return result;
}

/* Codes are strings of up to four printable characters, which number uniquely in base 95 and index a table */
static long code_value(const char *code, size_t length) {
  if (length == 0 || length > 4)
    return -1;
  long value = 0;
  for (size_t i = length; i-- > 0;) {
    if (code[i] < 33 || code[i] > 126)
      return -1;
    value = value * 95 + (code[i] - 32);
  }
  return value;
}

static struct variable *find(const char *code, size_t length) {
  long value = code_value(code, length);
  if (value < 0 || value >= table_size || table[value] < 0)
    return NULL;
  return &variables[table[value]];
}

/* Index the codes once the definitions are read. Names that share a code share its bits */
static void build_table(void) {
  for (long i = 0; i < variable_count; i++) {
    long value = code_value(variables[i].code, strlen(variables[i].code));
    if (value < 0)
      fail("code %s is longer than four characters or not printable", variables[i].code);
    if (value >= table_size)
      table_size = value + 1;
  }
  table = grow(NULL, table_size * sizeof *table);
  for (long i = 0; i < table_size; i++)
    table[i] = -1;
  for (long i = 0; i < variable_count; i++) {
    struct variable *variable = &variables[i];
    struct variable *earlier = find(variable->code, strlen(variable->code));
    if (earlier) {
      if (earlier->width != variable->width)
        fail("code %s is given two widths", variable->code);
      variable->storage = earlier->storage;
      continue;
    }
    variable->storage = bit_count;
    bit_count += variable->width;
    table[code_value(variable->code, strlen(variable->code))] = i;
  }
}

static void add_variable(char *line) {
  char kind[64], code[64], name[4096], range[64];
  int width;
  int fields = sscanf(line, "$var %63s %d %63s %4095s %63s", kind, &width, code, name, range);
  if (fields < 4 || width < 1)
    fail("unreadable definition: %s", line);
  int msb = 0, lsb = 0;
  int ranged = fields == 5 && range[0] == '[';
  if (ranged) {
    if (sscanf(range, "[%d:%d]", &msb, &lsb) != 2) {
      if (sscanf(range, "[%d]", &msb) != 1)
        fail("unreadable range: %s", line);
      lsb = msb;
    }
  } else if (width > 1) {
    msb = width - 1;
  }
  if (abs(msb - lsb) + 1 != width)
    fail("range does not match the width: %s", line);

  variables = grow(variables, (variable_count + 1) * sizeof *variables);
  names = grow(names, (name_count + width) * sizeof *names);
  struct variable *variable = &variables[variable_count++];
  variable->code = strdup(code);
  variable->width = width;
  variable->first = name_count;

  /* Bits are kept in the dump's order, most significant first */
  int step = msb >= lsb ? -1 : 1;
  for (int i = 0, index = msb; i < width; i++, index += step) {
    char label[4200];
    if (width > 1 || ranged)
      snprintf(label, sizeof label, "%s[%d]", name, index);
    else
      snprintf(label, sizeof label, "%s", name);
    names[name_count++] = strdup(label);
  }
}

static unsigned char level_of(char value) {
  if (value == '0')
    return LOW;
  if (value == '1')
    return HIGH;
  return UNKNOWN;
}

static void close_time(struct bit *bit, int64_t now) {
  if (bit->level == HIGH)
    bit->high += now - bit->since;
  else if (bit->level == LOW)
    bit->low += now - bit->since;
  bit->since = now;
}

static void set_bit(struct bit *bit, unsigned char level, int64_t now, int counting) {
  if (bit->level == level)
    return;
  if (counting) {
    close_time(bit, now);
    if (bit->level != UNKNOWN && level != UNKNOWN)
      bit->toggles++;
  }
  bit->level = level;
}

static void write_segment(const char *path, int64_t start, int64_t end) {
  FILE *out = fopen(path, "w");
  if (!out)
    fail("%s cannot be written", path);
  fprintf(out, "window %lld %lld ps, %ld nets\n", (long long)start, (long long)end, name_count);
  for (long i = 0; i < bit_count; i++)
    close_time(&bits[i], end);
  for (long v = 0; v < variable_count; v++) {
    for (int i = 0; i < variables[v].width; i++) {
      struct bit *bit = &bits[variables[v].storage + i];
      fprintf(out, "%s %llu %lld %lld\n", names[variables[v].first + i], (unsigned long long)bit->toggles,
              (long long)bit->high, (long long)bit->low);
    }
  }
  if (fclose(out) != 0)
    fail("%s cannot be written", path);
}

int main(int argc, char **argv) {
  if (argc < 3) {
    fprintf(stderr, "usage: toggle_count DUMP OUT...\n");
    return 1;
  }
  FILE *dump = fopen(argv[1], "r");
  if (!dump)
    fail("%s cannot be read", argv[1]);
  setvbuf(dump, NULL, _IOFBF, 1 << 24);

  char *line = NULL;
  size_t capacity = 0;
  ssize_t length;

  /* Read the definitions */
  int timescale = 0;
  while ((length = getline(&line, &capacity, dump)) > 0) {
    if (strncmp(line, "$timescale", 10) == 0) {
      char text[256] = "";
      while (!strstr(line, "$end")) {
        strncat(text, line, sizeof text - strlen(text) - 1);
        if (getline(&line, &capacity, dump) <= 0)
          fail("%s", "the timescale is cut short");
      }
      strncat(text, line, sizeof text - strlen(text) - 1);
      char *cursor = text + 10;
      int unit = (int)strtol(cursor, &cursor, 10);
      while (*cursor == ' ' || *cursor == '\t' || *cursor == '\n')
        cursor++;
      if (unit != 1 || strncmp(cursor, "ps", 2) != 0)
        fail("timescale %s where 1 ps was expected", text);
      timescale = 1;
    } else if (strncmp(line, "$var", 4) == 0) {
      add_variable(line);
    } else if (strncmp(line, "$enddefinitions", 15) == 0) {
      break;
    }
  }
  if (!timescale)
    fail("%s gives no timescale", argv[1]);
  if (variable_count == 0)
    fail("%s defines no variables", argv[1]);
  build_table();
  bits = grow(NULL, bit_count * sizeof *bits);
  for (long i = 0; i < bit_count; i++)
    bits[i] = (struct bit){UNKNOWN, 0, 0, 0, 0};
  fprintf(stderr, "toggle count: %ld variables, %ld named bits, %ld distinct\n", variable_count, name_count,
          bit_count);

  /* Count the changes inside each segment between a dump start and a dump stop */
  int mode = BEFORE;
  int segment = 0;
  int outputs = argc - 2;
  int64_t now = 0;
  int64_t start = 0;
  while ((length = getline(&line, &capacity, dump)) > 0) {
    while (length > 0 && (line[length - 1] == '\n' || line[length - 1] == '\r'))
      line[--length] = 0;
    if (length == 0)
      continue;
    char first = line[0];
    if (first == '#') {
      now = strtoll(line + 1, NULL, 10);
    } else if (first == '0' || first == '1' || first == 'x' || first == 'X' || first == 'z' || first == 'Z') {
      if (mode != SETTING && mode != COUNTING)
        continue;
      struct variable *variable = find(line + 1, length - 1);
      if (!variable)
        fail("unknown code in: %s", line);
      set_bit(&bits[variable->storage], level_of(first), now, mode == COUNTING);
    } else if (first == 'b' || first == 'B') {
      if (mode != SETTING && mode != COUNTING)
        continue;
      char *space = strchr(line, ' ');
      if (!space)
        fail("unreadable change: %s", line);
      struct variable *variable = find(space + 1, strlen(space + 1));
      if (!variable)
        fail("unknown code in: %s", line);
      long given = space - line - 1;
      if (given > variable->width)
        fail("too many bits in: %s", line);

      /* Extend a short value from its leftmost bit, with 0 for a 1 */
      char fill = line[1] == '1' ? '0' : line[1];
      for (long i = 0; i < variable->width; i++) {
        long from = i - (variable->width - given);
        char value = from >= 0 ? line[1 + from] : fill;
        set_bit(&bits[variable->storage + i], level_of(value), now, mode == COUNTING);
      }
    } else if (first == 'r' || first == 'R') {
      continue;
    } else if (strncmp(line, "$dumpvars", 9) == 0 || strncmp(line, "$dumpon", 7) == 0) {
      if (mode == SETTING || mode == COUNTING)
        fail("%s", "a dump start inside a segment");
      mode = SETTING;
      start = now;
    } else if (strncmp(line, "$dumpoff", 8) == 0) {
      if (mode != COUNTING)
        fail("%s", "a dump stop outside a segment");
      if (segment >= outputs)
        fail("%s", "more segments than output files");
      write_segment(argv[2 + segment], start, now);
      fprintf(stderr, "toggle count: segment %d, %lld to %lld ps, written to %s\n", segment, (long long)start,
              (long long)now, argv[2 + segment]);
      segment++;
      mode = STOPPING;
    } else if (strncmp(line, "$end", 4) == 0) {
      if (mode == SETTING) {
        for (long i = 0; i < bit_count; i++) {
          bits[i].since = now;
          bits[i].high = 0;
          bits[i].low = 0;
          bits[i].toggles = 0;
        }
        mode = COUNTING;
      } else if (mode == STOPPING) {
        mode = STOPPED;
      }
    }
  }
  if (ferror(dump))
    fail("%s", strerror(errno));
  if (mode == COUNTING)
    fail("%s", "the dump ends inside a segment");
  if (segment != outputs) {
    char count[32];
    snprintf(count, sizeof count, "%d", segment);
    fail("%s segments where one for each output file was expected", count);
  }
  return 0;
}
