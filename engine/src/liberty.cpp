#include "dome/liberty.h"

#include <zlib.h>

#include <algorithm>
#include <cctype>
#include <cmath>
#include <cstdlib>
#include <sstream>

#include "dome/error.h"

namespace dome {

namespace {

std::string readCompressed(const std::string& path) {
    gzFile file = gzopen(path.c_str(), "rb");
    if (!file) throw InputError("cannot open Liberty file " + path);
    std::string text;
    char buffer[1 << 16];
    int count;
    while ((count = gzread(file, buffer, sizeof buffer)) > 0) text.append(buffer, count);
    int status = 0;
    gzerror(file, &status);
    gzclose(file);
    if (count < 0 || (status != Z_OK && status != Z_STREAM_END))
        throw InputError("cannot read Liberty file " + path);
    return text;
}

struct Group {
    std::string type;
    std::vector<std::string> args;
    std::vector<std::pair<std::string, std::vector<std::string>>> attributes;
    std::vector<Group> groups;

    const std::vector<std::string>* attribute(const std::string& name) const {
        for (auto& entry : attributes)
            if (entry.first == name) return &entry.second;
        return nullptr;
    }
    std::string value(const std::string& name, const std::string& otherwise = "") const {
        auto* values = attribute(name);
        return values && !values->empty() ? values->front() : otherwise;
    }
};

class Parser {
public:
    Parser(const std::string& text, const std::string& path, const std::set<std::string>& wanted)
        : text_(text), path_(path), wanted_(wanted) {}

    Group parseLibrary() {
        skipBlank();
        std::string type = word();
        if (type != "library") fail("expected a library group");
        Group library;
        library.type = type;
        library.args = arguments();
        expect('{');
        body(library, 0);
        return library;
    }

private:
    const std::string& text_;
    const std::string& path_;
    const std::set<std::string>& wanted_;
    size_t at_ = 0;
    int line_ = 1;

    [[noreturn]] void fail(const std::string& what) {
        throw InputError(path_ + ":" + std::to_string(line_) + ": Liberty syntax, " + what);
    }

    void skipBlank() {
        while (at_ < text_.size()) {
            char c = text_[at_];
            if (c == '\n') {
                ++line_;
                ++at_;
            } else if (std::isspace(static_cast<unsigned char>(c)) || c == '\\') {
                ++at_;
            } else if (c == '/' && at_ + 1 < text_.size() && text_[at_ + 1] == '*') {
                size_t end = text_.find("*/", at_ + 2);
                if (end == std::string::npos) fail("unterminated comment");
                line_ += std::count(text_.begin() + at_, text_.begin() + end, '\n');
                at_ = end + 2;
            } else if (c == '/' && at_ + 1 < text_.size() && text_[at_ + 1] == '/') {
                while (at_ < text_.size() && text_[at_] != '\n') ++at_;
            } else {
                break;
            }
        }
    }

    char peek() {
        skipBlank();
        return at_ < text_.size() ? text_[at_] : '\0';
    }

    void expect(char c) {
        if (peek() != c) fail(std::string("expected '") + c + "'");
        ++at_;
    }

    std::string quoted() {
        size_t end = at_ + 1;
        while (end < text_.size() && text_[end] != '"') {
            if (text_[end] == '\\' && end + 1 < text_.size()) ++end;
            if (text_[end] == '\n') ++line_;
            ++end;
        }
        if (end >= text_.size()) fail("unterminated string");
        std::string value = text_.substr(at_ + 1, end - at_ - 1);
        at_ = end + 1;
        return value;
    }

    std::string word() {
        skipBlank();
        if (at_ < text_.size() && text_[at_] == '"') return quoted();
        size_t start = at_;
        while (at_ < text_.size()) {
            char c = text_[at_];
            if (std::isspace(static_cast<unsigned char>(c)) || c == ':' || c == ';' || c == '(' ||
                c == ')' || c == '{' || c == '}' || c == ',' || c == '"')
                break;
            ++at_;
        }
        if (start == at_) fail("expected a name");
        return text_.substr(start, at_ - start);
    }

    std::vector<std::string> arguments() {
        expect('(');
        std::vector<std::string> args;
        while (peek() != ')') {
            if (peek() == ',') {
                ++at_;
                continue;
            }
            if (at_ >= text_.size()) fail("unterminated argument list");
            args.push_back(word());
        }
        ++at_;
        return args;
    }

    void skipGroup() {
        int depth = 1;
        while (at_ < text_.size() && depth > 0) {
            char c = text_[at_];
            if (c == '"') {
                quoted();
                continue;
            }
            if (c == '\n') ++line_;
            if (c == '{') ++depth;
            if (c == '}') --depth;
            ++at_;
        }
        if (depth) fail("unterminated group");
    }

    void body(Group& group, int depth) {
        while (true) {
            char c = peek();
            if (c == '}') {
                ++at_;
                return;
            }
            if (c == '\0') fail("unexpected end of file in " + group.type);
            if (c == ';') {
                ++at_;
                continue;
            }
            std::string name = word();
            char next = peek();
            if (next == ':') {
                ++at_;
                std::string value = word();
                // Expressions such as `when : A * B` may arrive unquoted, and
                // the semicolon may be missing at the end of the line.
                int line = line_;
                while (peek() != ';' && peek() != '}' && peek() != '\0' && line_ == line) value += " " + word();
                if (peek() == ';' && line_ == line) ++at_;
                group.attributes.push_back({name, {value}});
            } else if (next == '(') {
                std::vector<std::string> args = arguments();
                if (peek() == '{') {
                    ++at_;
                    if (depth == 0 && name == "cell" && !wanted_.empty() &&
                        (args.empty() || !wanted_.count(args.front()))) {
                        skipGroup();
                        continue;
                    }
                    Group child;
                    child.type = name;
                    child.args = args;
                    body(child, depth + 1);
                    group.groups.push_back(std::move(child));
                } else {
                    if (peek() == ';') ++at_;
                    group.attributes.push_back({name, args});
                }
            } else {
                fail("unexpected text after " + name);
            }
        }
    }
};

std::vector<double> numbers(const std::string& list, const std::string& where) {
    std::vector<double> values;
    std::string token;
    std::stringstream stream(list);
    while (std::getline(stream, token, ',')) {
        token.erase(std::remove_if(token.begin(), token.end(),
                                   [](char c) { return std::isspace(static_cast<unsigned char>(c)); }),
                    token.end());
        if (token.empty()) continue;
        char* end = nullptr;
        double value = std::strtod(token.c_str(), &end);
        if (*end != '\0') throw InputError(where + ": bad number '" + token + "' in a table");
        values.push_back(value);
    }
    return values;
}

// An index attribute holds one quoted list of numbers.
std::vector<double> indexValues(const std::vector<std::string>& attribute, const std::string& where) {
    if (attribute.size() != 1) throw InputError(where + ": table index without one list of numbers");
    return numbers(attribute.front(), where);
}

struct Template {
    std::string variable1, variable2;
    std::vector<double> index1, index2;
};

bool isSlewVariable(const std::string& name) {
    return name == "input_net_transition" || name == "related_pin_transition" ||
           name == "input_transition_time" || name == "constrained_pin_transition";
}

bool isLoadVariable(const std::string& name) {
    return name == "total_output_net_capacitance";
}

struct Units {
    double time = 1;  // ps per library unit
    double cap = 1;   // fF per library unit
};

Table makeTable(const Group& group, const std::map<std::string, Template>& templates,
                const Units& units, const std::string& where) {
    Template shape;
    std::string name = group.args.empty() ? "scalar" : group.args.front();
    if (name != "scalar") {
        auto found = templates.find(name);
        if (found == templates.end()) throw InputError(where + ": unknown table template " + name);
        shape = found->second;
    }
    if (auto* index = group.attribute("index_1")) shape.index1 = indexValues(*index, where);
    if (auto* index = group.attribute("index_2")) shape.index2 = indexValues(*index, where);

    std::vector<double> values;
    if (auto* rows = group.attribute("values"))
        for (auto& row : *rows) {
            auto part = numbers(row, where);
            values.insert(values.end(), part.begin(), part.end());
        }
    if (values.empty()) throw InputError(where + ": table without values");

    Table table;
    std::vector<double> first = shape.index1, second = shape.index2;
    bool swapped = false;
    if (name == "scalar") {
        if (values.size() != 1) throw InputError(where + ": scalar table with several values");
    } else {
        if (!isSlewVariable(shape.variable1) && !isLoadVariable(shape.variable1))
            throw InputError(where + ": unsupported table variable " + shape.variable1);
        if (!shape.variable2.empty() && !isSlewVariable(shape.variable2) &&
            !isLoadVariable(shape.variable2))
            throw InputError(where + ": unsupported table variable " + shape.variable2);
        if (first.empty() || (!shape.variable2.empty() && second.empty()))
            throw InputError(where + ": table with an empty index");
        for (auto* axis : {&first, &second})
            for (size_t i = 1; i < axis->size(); ++i)
                if (!((*axis)[i] > (*axis)[i - 1])) throw InputError(where + ": table index not increasing");
        swapped = isLoadVariable(shape.variable1);
        size_t expected = std::max<size_t>(first.size(), 1) * std::max<size_t>(second.size(), 1);
        if (values.size() != expected) throw InputError(where + ": table size does not match its index");
    }

    std::vector<double>& slewAxis = swapped ? second : first;
    std::vector<double>& loadAxis = swapped ? first : second;
    if (!swapped && shape.variable2.empty()) loadAxis.clear();
    for (double& v : slewAxis) v *= units.time;
    for (double& v : loadAxis) v *= units.cap;
    for (double& v : values) v *= units.time;
    table.slews = slewAxis;
    table.loads = loadAxis;
    size_t rows = std::max<size_t>(table.slews.size(), 1);
    size_t columns = std::max<size_t>(table.loads.size(), 1);
    table.values.assign(rows * columns, 0);
    for (size_t i = 0; i < first.size() || (i == 0 && first.empty()); ++i)
        for (size_t j = 0; j < second.size() || (j == 0 && second.empty()); ++j) {
            size_t source = i * std::max<size_t>(second.size(), 1) + j;
            size_t row = swapped ? j : i;
            size_t column = swapped ? i : j;
            table.values[row * columns + column] = values[source];
        }
    return table;
}

double unitScale(const std::string& text, bool time, const std::string& where) {
    std::string lower;
    for (char c : text)
        if (!std::isspace(static_cast<unsigned char>(c)) && c != '"') lower += std::tolower(c);
    size_t split = 0;
    while (split < lower.size() && (std::isdigit(static_cast<unsigned char>(lower[split])) || lower[split] == '.'))
        ++split;
    double factor = split ? std::atof(lower.substr(0, split).c_str()) : 1.0;
    if (!(factor > 0)) throw InputError(where + ": unit " + text + " is not positive");
    std::string unit = lower.substr(split);
    if (time) {
        if (unit == "ps") return factor;
        if (unit == "ns") return factor * 1000;
        if (unit == "fs") return factor * 0.001;
    } else {
        if (unit == "ff") return factor;
        if (unit == "pf") return factor * 1000;
    }
    throw InputError(where + ": unsupported unit " + text);
}

}  // namespace

static double interpolate(const std::vector<double>& axis, double x, size_t& low, double& fraction) {
    if (axis.size() < 2) {
        low = 0;
        fraction = 0;
        return 0;
    }
    size_t upper = std::upper_bound(axis.begin(), axis.end(), x) - axis.begin();
    low = std::min(std::max<size_t>(upper, 1) - 1, axis.size() - 2);
    fraction = (x - axis[low]) / (axis[low + 1] - axis[low]);
    return fraction;
}

double Table::lookup(double slew, double load) const {
    size_t rows = std::max<size_t>(slews.size(), 1);
    size_t columns = std::max<size_t>(loads.size(), 1);
    (void)rows;
    size_t i = 0, j = 0;
    double u = 0, v = 0;
    interpolate(slews, slew, i, u);
    interpolate(loads, load, j, v);
    auto at = [&](size_t row, size_t column) { return values[row * columns + column]; };
    bool twoRows = slews.size() >= 2, twoColumns = loads.size() >= 2;
    double a = at(i, j);
    double b = twoColumns ? at(i, j + 1) : a;
    double c = twoRows ? at(i + 1, j) : a;
    double d = twoRows && twoColumns ? at(i + 1, j + 1) : c;
    return (1 - u) * ((1 - v) * a + v * b) + u * ((1 - v) * c + v * d);
}

const LibPin* LibCell::pin(const std::string& pinName) const {
    auto found = pins.find(pinName);
    return found == pins.end() ? nullptr : &found->second;
}

const LibCell* Library::cell(const std::string& cellName) const {
    auto found = cells.find(cellName);
    return found == cells.end() ? nullptr : &found->second;
}

const LibCell* CornerLibrary::cell(const std::string& cellName) const {
    for (auto& library : libraries)
        if (auto* found = library.cell(cellName)) return found;
    return nullptr;
}

Library Library::read(const std::string& path, const std::set<std::string>& wanted) {
    std::string text = readCompressed(path);
    Parser parser(text, path, wanted);
    Group root = parser.parseLibrary();

    Library library;
    library.path = path;
    library.name = root.args.empty() ? "" : root.args.front();

    Units units;
    std::string timeUnit = root.value("time_unit", "1ns");
    units.time = unitScale(timeUnit, true, path);
    if (auto* cap = root.attribute("capacitive_load_unit")) {
        if (cap->size() != 2) throw InputError(path + ": bad capacitive_load_unit");
        units.cap = std::atof((*cap)[0].c_str()) * unitScale((*cap)[1], false, path);
        if (!(units.cap > 0)) throw InputError(path + ": capacitive_load_unit is not positive");
    } else {
        units.cap = 1000;  // Liberty default is 1 pF
    }

    std::map<std::string, Template> templates;
    for (auto& group : root.groups) {
        if (group.type != "lu_table_template" || group.args.empty()) continue;
        Template shape;
        shape.variable1 = group.value("variable_1");
        shape.variable2 = group.value("variable_2");
        if (auto* index = group.attribute("index_1")) shape.index1 = indexValues(*index, path);
        if (auto* index = group.attribute("index_2")) shape.index2 = indexValues(*index, path);
        templates[group.args.front()] = shape;
    }

    for (auto& cellGroup : root.groups) {
        if (cellGroup.type != "cell" || cellGroup.args.empty()) continue;
        LibCell cell;
        cell.name = cellGroup.args.front();
        cell.area = std::atof(cellGroup.value("area", "0").c_str());
        std::vector<const Group*> pinGroups;
        for (auto& group : cellGroup.groups) {
            if (group.type == "pin") pinGroups.push_back(&group);
            if (group.type == "bus" || group.type == "bundle")
                for (auto& inner : group.groups)
                    if (inner.type == "pin") pinGroups.push_back(&inner);
        }
        for (const Group* pinGroup : pinGroups) {
            for (auto& pinName : pinGroup->args) {
                LibPin pin;
                pin.name = pinName;
                std::string where = path + ": cell " + cell.name + " pin " + pinName;
                pin.direction = pinGroup->value("direction");
                if (auto* v = pinGroup->attribute("capacitance")) pin.capacitance = std::atof(v->front().c_str()) * units.cap;
                if (auto* v = pinGroup->attribute("rise_capacitance")) pin.riseCapacitance = std::atof(v->front().c_str()) * units.cap;
                if (auto* v = pinGroup->attribute("fall_capacitance")) pin.fallCapacitance = std::atof(v->front().c_str()) * units.cap;
                if (auto* v = pinGroup->attribute("max_capacitance")) pin.maxCapacitance = std::atof(v->front().c_str()) * units.cap;
                for (auto& timing : pinGroup->groups) {
                    if (timing.type != "timing") continue;
                    TimingArc arc;
                    arc.relatedPin = timing.value("related_pin");
                    arc.type = timing.value("timing_type", "combinational");
                    arc.when = timing.value("when");
                    for (auto& table : timing.groups) {
                        if (table.type == "cell_rise") arc.cellRise = makeTable(table, templates, units, where);
                        else if (table.type == "cell_fall") arc.cellFall = makeTable(table, templates, units, where);
                        else if (table.type == "rise_transition") arc.riseTransition = makeTable(table, templates, units, where);
                        else if (table.type == "fall_transition") arc.fallTransition = makeTable(table, templates, units, where);
                    }
                    pin.arcs.push_back(std::move(arc));
                }
                cell.pins[pinName] = std::move(pin);
            }
        }
        library.cells[cell.name] = std::move(cell);
    }
    return library;
}

double Insertion::delay(double slew, bool rising) const {
    const Table& table = rising || fall.empty() ? rise : fall;
    return table.lookup(slew, 0);
}

static bool sameTable(const Table& a, const Table& b) {
    if (a.values.size() != b.values.size()) return false;
    // Compare over both index sets so that differently sampled but equal
    // arcs still pass.
    std::vector<double> points = a.slews;
    points.insert(points.end(), b.slews.begin(), b.slews.end());
    if (points.empty()) points.push_back(0);
    for (double slew : points)
        if (std::fabs(a.lookup(slew, 0) - b.lookup(slew, 0)) > 1e-3) return false;
    return true;
}

Insertion clockTreeInsertion(const LibCell& cell, const std::string& pinName, const std::string& where) {
    const LibPin* pin = cell.pin(pinName);
    if (!pin) throw InputError(where + ": master " + cell.name + " has no pin " + pinName);
    const TimingArc* minimum = nullptr;
    const TimingArc* maximum = nullptr;
    for (auto& arc : pin->arcs) {
        if (arc.type == "min_clock_tree_path") minimum = &arc;
        if (arc.type == "max_clock_tree_path") maximum = &arc;
    }
    if (!minimum || !maximum || minimum->cellRise.empty() || maximum->cellRise.empty())
        throw InputError(where + ": " + cell.name + "/" + pinName +
                         " has no min_clock_tree_path and max_clock_tree_path cell_rise arcs");
    if (!sameTable(minimum->cellRise, maximum->cellRise) ||
        !sameTable(minimum->cellFall, maximum->cellFall))
        throw InputError(where + ": " + cell.name + "/" + pinName +
                         " min_clock_tree_path and max_clock_tree_path arcs differ");
    Insertion insertion;
    insertion.rise = minimum->cellRise;
    insertion.fall = minimum->cellFall;
    return insertion;
}

const TimingArc* combinationalArc(const LibCell& cell, const std::string& input, const std::string& output) {
    const LibPin* pin = cell.pin(output);
    if (!pin) return nullptr;
    const TimingArc* best = nullptr;
    double bestDelay = -1;
    for (auto& arc : pin->arcs) {
        if (arc.relatedPin != input || arc.cellRise.empty() || arc.riseTransition.empty()) continue;
        if (arc.type != "combinational" && arc.type != "combinational_rise") continue;
        double delay = arc.cellRise.lookup(20, 5);
        if (delay > bestDelay) {
            bestDelay = delay;
            best = &arc;
        }
    }
    return best;
}

}  // namespace dome
